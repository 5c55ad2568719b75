#!/usr/bin/env bash
# ============================================================================
# run_stream.sh  Builds and runs the input and mapper testbenches
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/stream}
threads=${THREADS:-2}

# The compiled simulator is given by the tool setup and takes Verilator's
# options.
if [ -z "${SIM_TWOSTATE:-}" ]; then
  echo "run_stream: SIM_TWOSTATE is not set (compiled simulator command, see tools/)" >&2
  exit 1
fi
for tool in python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "run_stream: $tool not found" >&2
    exit 1
  fi
done
if [ -z "${PDK_ROOT:-}" ]; then
  echo "run_stream: PDK_ROOT is not set" >&2
  exit 1
fi

# The clock gate wrapper holds a kit cell, so its functional model is read.
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
packages=(rtl/dfts_tables_pkg.sv rtl/dfts_pkg.sv rtl/dfts_clock_gate.sv)
declare -A units=(
  [input]="rtl/dfts_input.sv"
  [mapper]="rtl/dfts_mapper.sv rtl/dfts_output.sv"
)

cd "$root"
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "${packages[@]}" \
            ${units[input]} ${units[mapper]} tests/unit/input_tb.sv tests/unit/mapper_tb.sv; do
  if [ ! -f "$file" ]; then
    echo "run_stream: $file is missing" >&2
    exit 1
  fi
done

mkdir -p "$out"
python3 tests/unit/gen_stream_vectors.py "$out"

passed=0
failed=0
for bench in input mapper; do
  build=$out/obj_$bench
  log=$out/$bench.log
  rm -rf "$build"

  # build
  if ! $SIM_TWOSTATE --binary --timing --assert -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
       -DFUNCTIONAL -DUNIT_DELAY= --top-module "${bench}_tb" --Mdir "$build" \
       "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "${packages[@]}" \
       ${units[$bench]} "tests/unit/${bench}_tb.sv" > "$build.log" 2>&1; then
    tail -20 "$build.log" >&2
    echo "run_stream: $bench build failed" >&2
    failed=$((failed + 1))
    continue
  fi

  # run
  if timeout 900 "$build/V${bench}_tb" +vectors="$out" > "$log" 2>&1 \
     && grep -q "^${bench}_tb: [0-9]* checks passed" "$log"; then
    passed=$((passed + 1))
    tail -1 "$log"
  else
    tail -30 "$log" >&2
    echo "run_stream: $bench failed, see $log" >&2
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
