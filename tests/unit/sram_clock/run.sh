#!/usr/bin/env bash
# ============================================================================
# run.sh   Runs the top-level bench with the SRAM clock checkers
# ============================================================================

set -u

ROOT=$(pwd)
BUILD=$ROOT/build/sram_clock
CELLS=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RUN_SECONDS=120

fail() {
  echo "sram_clock: $1"
  echo "UNIT FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Options
# ----------------------------------------------------------------------------

only_test=""
open_gate=""
while [ $# -gt 0 ]; do
  case "$1" in
    --test)
      [ $# -ge 2 ] || fail "--test needs a case name"
      only_test=$2
      shift 2
      ;;
    --open-gate)
      [ $# -ge 2 ] || fail "--open-gate needs a macro label"
      open_gate=$2
      shift 2
      ;;
    *)
      fail "unknown option $1 (options: --test CASE, --open-gate LABEL)"
      ;;
  esac
done

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

[ -n "${UNIT_SIM:-}" ] || fail "UNIT_SIM does not name a simulator command"
case "$open_gate" in
  *[!A-Za-z0-9_]*) fail "--open-gate takes a macro label such as ring_bank2_macro1" ;;
esac
[ -f design.json ] && [ -d tests/unit/sram_clock ] || fail "run from the repository root"
[ -f "$CELLS" ] || fail "no cell models at $CELLS"
mkdir -p "$BUILD" || fail "cannot create $BUILD"

# Sources in compile order, then the cases of the top-level bench
if ! python3 - "$BUILD" "$CELLS" <<'EOF'
import json
import pathlib
import sys

build, cells = pathlib.Path(sys.argv[1]), sys.argv[2]
design = json.load(open("design.json"))
sources = [cells] + design["files"] + design["bench"]["files"] + [
    "tests/unit/sram_clock/sram_clock_check.sv",
    "tests/unit/sram_clock/sram_clock_tb.sv",
]
missing = [name for name in sources if not pathlib.Path(name).is_file()]
if missing:
    sys.exit("sram_clock: missing sources " + " ".join(missing))
tests = [word.split("=", 1)[1] for word in design["bench"]["plusargs"] if word.startswith("+test=")]
if "workload" not in tests:
    sys.exit("sram_clock: design.json lists no +test=workload")
(build / "files.f").write_text("\n".join(sources) + "\n")
(build / "tests.txt").write_text("\n".join(tests) + "\n")
EOF
then
  fail "the source list cannot be made"
fi

tests=$(cat "$BUILD/tests.txt")
if [ -n "$only_test" ]; then
  grep -qx -- "$only_test" "$BUILD/tests.txt" || fail "design.json lists no case $only_test"
  tests=$only_test
fi

# ----------------------------------------------------------------------------
# Log reader
# ----------------------------------------------------------------------------

# Prints one line for the run and writes its table. It exits non-zero unless
# both verdicts pass and every row of the table is complete and consistent.
read_log() {
  python3 - "$@" <<'EOF'
import re
import sys

log, table, test, seconds = sys.argv[1:5]
lines = open(log, errors="replace").read().splitlines()
problems = []

labels = [f"ring_bank{bank}_macro{macro}" for bank in range(4) for macro in range(2)]
labels += ["mesh_bank0", "mesh_bank1"]

run = [m for m in (re.match(r"RUN test (\S+): (\d+) cycles,", line) for line in lines) if m]
head = [m for m in (re.match(r"SRAM CLOCK test (\S+): (\d+) macros, run end at ([0-9.]+) ns$", line)
                    for line in lines) if m]
row_pattern = re.compile(r"(\S+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+)$")
rows = {}
for line in lines:
    match = row_pattern.match(line)
    if match and match.group(1) in labels:
        if match.group(1) in rows:
            problems.append(f"{match.group(1)} has two rows")
        rows[match.group(1)] = [int(value) for value in match.group(2, 3, 4, 5, 6, 8)]

if len(run) != 1 or run[0].group(1) != test:
    problems.append("no run line of the top-level bench")
    cycles = -1
else:
    cycles = int(run[0].group(2))
if len(head) != 1 or head[0].group(1) != test:
    problems.append("no table of the clock checkers")
    end_ns = "?"
else:
    end_ns = head[0].group(3)
if "BENCH PASS" not in lines:
    problems.append("the top-level bench did not pass")
if "SRAM CLOCK PASS" not in lines[-5:] or "SRAM CLOCK FAIL" in " ".join(lines):
    problems.append("the clock checkers did not pass")

accesses = 0
for label in labels:
    if label not in rows:
        problems.append(f"no row for {label}")
        continue
    clk, unknown, checked, access, pulses, errors = rows[label]
    accesses += access
    if clk != cycles:
        problems.append(f"{label} saw {clk} clk cycles of {cycles}")
    if unknown + checked != clk or checked == 0:
        problems.append(f"{label} checked {checked} and skipped {unknown} of {clk} cycles")
    if access != pulses or errors != 0:
        problems.append(f"{label} has {access} accesses, {pulses} pulses and {errors} errors")
if rows and accesses == 0:
    problems.append("no macro was accessed")

with open(table, "w") as out:
    for line in lines:
        if line.startswith("SRAM CLOCK test") or line.startswith("macro ") or line.split(" ")[0] in labels:
            out.write(line + "\n")

verdict = "passed" if not problems else "FAILED"
print(f"{test}: {verdict}, {cycles} clk cycles, run end at {end_ns} ns, "
      f"{accesses} accesses in all macros, {seconds} s")
for problem in problems[:6]:
    print(f"  {problem}")
if problems:
    for line in [line for line in lines if line.startswith("DAMAGE")]:
        print(f"  {line}")
    for line in [line for line in lines if line.startswith("ERROR ")][:6]:
        print(f"  {line}")
    for line in [line for line in lines if line.startswith("ERRORS ")]:
        print(f"  {line}")
sys.exit(1 if problems else 0)
EOF
}

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A damaged run keeps its logs apart, so that those of the clean runs stay.
out=$BUILD
plusargs=()
if [ -n "$open_gate" ]; then
  out=$BUILD/open_$open_gate
  plusargs+=("+open_gate=$open_gate")
fi
mkdir -p "$out" || fail "cannot create $out"

failures=0
for test in $tests; do
  log=$out/$test.log
  rm -f "$log" "$out/$test.table"
  start=$(date +%s.%N)
  status=0
  timeout "$RUN_SECONDS" $UNIT_SIM -f "$BUILD/files.f" --top sram_clock_tb "+test=$test" "${plusargs[@]}" \
    > "$log" 2>&1 || status=$?
  seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')

  if [ "$status" -ne 0 ]; then
    echo "$test: FAILED, the simulator exited with $status after $seconds s, see $log"
    grep -iE '(^|: )error' "$log" | head -n 5 | sed 's/^/  /'
    failures=$((failures + 1))
    continue
  fi
  read_log "$log" "$out/$test.table" "$test" "$seconds" || failures=$((failures + 1))
done

# Counts of the workload run
if [ -s "$out/workload.table" ] && echo "$tests" | grep -qx workload; then
  echo
  cat "$out/workload.table"
fi

echo
if [ "$failures" -ne 0 ]; then
  echo "sram_clock: failed $failures of $(echo "$tests" | wc -w) runs, logs in $out"
  echo "UNIT FAIL"
  exit 1
fi
echo "sram_clock: passed all of $(echo "$tests" | wc -w) runs, logs in $out"
echo "UNIT PASS"
