#!/bin/sh
# ============================================================================
# run.sh   Geometry unit benches in Verilator
# ============================================================================

# Run from anywhere. Builds and vectors go to build/geometry, or to the
# folder given. Each bench prints its own "N passed, M failed" line, and a
# bench that fails to build, run or check fails the whole run.

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/geometry}
unit=$root/tests/unit/geometry
rtl=$root/rtl
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
flags="--binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN"

mkdir -p "$build"

# ----------------------------------------------------------------------------
# Benches: name, vector generator, design files
# ----------------------------------------------------------------------------

run_bench() {
  name=$1
  generator=$2
  shift 2
  if ! python3 "$unit/$generator" --output "$build/$name" > "$build/$name.vectors.log" 2>&1; then
    echo "$name: vector generation failed, see $build/$name.vectors.log"
    return 1
  fi
  if ! verilator $flags --top-module ${name}_tb --Mdir "$build/${name}_obj" -o ${name}_tb \
       "$@" "$unit/${name}_tb.sv" > "$build/$name.build.log" 2>&1; then
    echo "$name: build failed, see $build/$name.build.log"
    return 1
  fi
  "$build/${name}_obj/${name}_tb" +vectors="$build/$name" > "$build/$name.run.log" 2>&1
  status=$?
  result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/$name.run.log" | tail -n 1)
  echo "$name: ${result:-no result}"
  [ "$status" -eq 0 ] && echo "$result" | grep -q ' 0 failed$'
}

failures=0

python3 "$unit/check_formats.py" > "$build/formats.log" 2>&1 || failures=$((failures + 1))
echo "formats: $(tail -n 1 "$build/formats.log")"

run_bench arithmetic arithmetic_vectors.py \
  "$rtl/ptc_pkg.sv" "$rtl/ptc_reciprocal.sv" "$rtl/ptc_geometry_round.sv" || failures=$((failures + 1))

run_bench geometry geometry_vectors.py \
  "$rtl/ptc_pkg.sv" "$rtl/ptc_reset_fanout.sv" "$rtl/ptc_reciprocal.sv" \
  "$rtl/ptc_geometry_round.sv" "$rtl/ptc_geometry.sv" || failures=$((failures + 1))

run_bench row_setup row_setup_vectors.py \
  "$cells" "$root/tb/models/fakeram_256x64.v" "$rtl/ptc_pkg.sv" "$rtl/ptc_reset_fanout.sv" \
  "$rtl/ptc_clock_gate.sv" "$rtl/ptc_raster.sv" "$rtl/ptc_mesh_sram.sv" \
  "$rtl/ptc_mesh_store.sv" "$rtl/ptc_row_setup.sv" || failures=$((failures + 1))

if [ "$failures" -ne 0 ]; then
  echo "geometry unit benches: $failures failed"
  exit 1
fi
echo "geometry unit benches: all passed"
