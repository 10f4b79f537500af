#!/bin/sh
# ============================================================================
# run.sh   Builds and runs the control unit testbenches
# ============================================================================

# Run from the repository root. Builds go to build/control/unit. Every bench
# must end with UNIT PASS, and a bench that fails to build or run fails.
# The kit's cell model simulates the clock gate cell.

set -u

ROOT=$(pwd)
BUILD=${BUILD:-$ROOT/build/control/unit}
PACKAGE=${PACKAGE:-$ROOT/rtl/ptc_pkg.sv}
CELLS=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
VERILATOR_FLAGS="--binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD"

for required in "$PACKAGE" "$CELLS"; do
  if [ ! -f "$required" ]; then
    echo "missing $required"
    echo "UNIT FAIL"
    exit 1
  fi
done

# ----------------------------------------------------------------------------
# Benches: run name, bench name, then options and design files
# ----------------------------------------------------------------------------

run_bench() {
  name=$1
  bench=$2
  shift 2
  mkdir -p "$BUILD/$name"
  if ! verilator $VERILATOR_FLAGS --top-module ${bench}_tb --Mdir "$BUILD/$name" \
       "$@" "$ROOT/tests/unit/control/${bench}_tb.sv" > "$BUILD/$name/build.log" 2>&1; then
    echo "$name: build failed, see $BUILD/$name/build.log"
    return 1
  fi
  "$BUILD/$name/V${bench}_tb" > "$BUILD/$name/run.log" 2>&1
  grep -v '^- ' "$BUILD/$name/run.log"
  tail -n 5 "$BUILD/$name/run.log" | grep -q '^UNIT PASS$'
}

failures=0

run_bench blend blend \
  "$PACKAGE" "$ROOT/rtl/ptc_reset_fanout.sv" "$ROOT/rtl/ptc_blend.sv" || failures=$((failures + 1))

# The latest camera stage leaves no alignment delay
run_bench blend_late blend -GCAMERA_STAGE=27 \
  "$PACKAGE" "$ROOT/rtl/ptc_reset_fanout.sv" "$ROOT/rtl/ptc_blend.sv" || failures=$((failures + 1))

run_bench registers registers \
  "$PACKAGE" "$CELLS" "$ROOT/rtl/ptc_clock_gate.sv" "$ROOT/rtl/ptc_sync.sv" \
  "$ROOT/rtl/ptc_reset_sync.sv" "$ROOT/rtl/ptc_reset_fanout.sv" \
  "$ROOT/rtl/ptc_apb_regs.sv" "$ROOT/rtl/ptc_shadow.sv" || failures=$((failures + 1))

if [ "$failures" -ne 0 ]; then
  echo "control unit benches: $failures failed"
  exit 1
fi
echo "control unit benches: all passed"
