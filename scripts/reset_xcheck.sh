#!/usr/bin/env bash
# ============================================================================
# reset_xcheck.sh   Four-state reset check of the RTL or a netlist
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

out=${XCHECK_DIR:-build/xcheck}
seconds=${XCHECK_SECONDS:-600}
mkdir -p "$out"

# --------------------------------------------------------------------------
# Simulator
# --------------------------------------------------------------------------

if [ -z "${FOUR_STATE_SIM:-}" ]; then
  FOUR_STATE_SIM=$(printf 'include tools/tools.mk\nshow:\n\t@echo $(FOUR_STATE_SIM)\n' \
    | make -s --no-print-directory -f - show)
fi
if [ -z "$FOUR_STATE_SIM" ]; then
  echo "reset_xcheck: FOUR_STATE_SIM is not set in tools/tools.mk" >&2
  exit 2
fi

# --------------------------------------------------------------------------
# Kit cell models
# --------------------------------------------------------------------------

# The kit ships models of its RVT cells only. The LVT and SLVT cells share
# their function, so run-time copies under those names are written here.
cells_dir=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/verilog/stdcell
cells=$out/cells.v
python3 - "$cells_dir" "$cells" <<'EOF'
import pathlib
import re
import sys

source, target = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
names = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
         "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
         "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]
block = re.compile(r"^(module|primitive)\b.*?^end\1\b", re.S | re.M)
modules, primitives = [], {}
for name in names:
    for match in block.finditer((source / name).read_text()):
        if match.group(1) == "module":
            modules.append(match.group(0))
        else:
            primitives[match.group(0).split()[1].split("(")[0]] = match.group(0)
if not modules or not primitives:
    sys.exit(f"reset_xcheck: no cell models in {source}")
text = ["`timescale 1ns/1ps", "`celldefine"] + list(primitives.values())
for flavour in ("R", "L", "SL"):
    text += [re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", module) for module in modules]
text.append("`endcelldefine")
target.write_text("\n\n".join(text) + "\n")
EOF

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

rtl_files() {
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
    "${XCHECK_DESIGN:-design.json}"
}

case "${1:-}" in
  "")
    design=$(rtl_files)
    run=rtl
    ;;
  # A copy of the RTL in which apb_pslverr has lost its reset, which must fail
  --drop-reset)
    run=drop_reset
    mkdir -p "$out/$run/rtl"
    design=""
    for file in $(rtl_files); do
      cp "$file" "$out/$run/rtl/"
      design+="$out/$run/rtl/$(basename "$file")"$'\n'
    done
    damaged=$out/$run/rtl/ptc_apb_regs.sv
    sed -i "/^ *apb_pslverr *<= *1'b0;/d" "$damaged"
    if cmp -s "$damaged" "$(rtl_files | grep '/ptc_apb_regs\.sv$')"; then
      echo "reset_xcheck: the reset of apb_pslverr was not found" >&2
      exit 2
    fi
    ;;
  *)
    [ -f "$1" ] || { echo "reset_xcheck: no netlist $1" >&2; exit 2; }
    design=$1
    run=netlist
    ;;
esac

list=$out/$run.f
{
  echo "$cells"
  ls tb/models/fakeram7_256x256.v tb/models/fakeram_256x64.v
  echo "$design"
  echo scripts/reset_xcheck.sv
} > "$list"

# --------------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------------

log=$out/$run.log
status=0
timeout "$seconds" $FOUR_STATE_SIM -f "$list" --top reset_xcheck > "$log" 2>&1 || status=$?
grep -iE '^(xcheck|error)' "$log" | head -20 || true

if [ "$status" -ne 0 ] || [ "$(tail -n 5 "$log" | grep -c '^XCHECK PASS$')" -ne 1 ]; then
  echo "reset_xcheck: $run FAILED (exit $status, log $log)" >&2
  exit 1
fi
echo "reset_xcheck: $run passed (log $log)"
