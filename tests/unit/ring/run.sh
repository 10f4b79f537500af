#!/usr/bin/env bash
# ============================================================================
# run.sh   Build and run the ring unit testbench in Verilator
# ============================================================================

# Usage: tests/unit/ring/run.sh [BUILD_DIR]  (from the repository root)

set -euo pipefail

build=${1:-build/ring/verilator}
: "${FLOW_HOME:?FLOW_HOME must name the flow scripts with the ASAP7 platform}"

mkdir -p "$build"

status=0
for rows in 16 8; do
  verilator --binary --timing -j 4 -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    --top-module ring_tb -GBAND_ROWS=$rows -Mdir "$build/b$rows" -o ring_tb \
    -f tests/unit/ring/ring.f > "$build.b$rows.build.log" 2>&1 || {
      echo "build with BAND_ROWS=$rows failed, see $build.b$rows.build.log"
      status=1
      continue
    }
  "$build/b$rows/ring_tb" || status=1
done
exit $status
