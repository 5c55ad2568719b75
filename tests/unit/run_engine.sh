#!/usr/bin/env bash
# ============================================================================
# run_engine.sh  Builds and runs the engine testbench
# ============================================================================

set -euo pipefail

cd "$(dirname "$0")/../.."

build=build/engine
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
srams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog

# The compiled simulator is given by the tool setup and takes Verilator's
# options.
[ -n "${SIM_TWOSTATE:-}" ] || { echo "run_engine: SIM_TWOSTATE is not set (compiled simulator command, see tools/)"; exit 1; }
mkdir -p "$build"

# Vectors
python3 tests/unit/gen_engine_vectors.py "$build"

# Build
$SIM_TWOSTATE --binary --timing -j 4 \
  --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
  -DFUNCTIONAL -DUNIT_DELAY= \
  --top-module engine_tb \
  -Mdir "$build/obj" \
  "$cells/primitives.v" \
  "$cells/sky130_fd_sc_hd.v" \
  "$srams/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  rtl/dfts_tables_pkg.sv \
  rtl/dfts_pkg.sv \
  rtl/dfts_clock_gate.sv \
  rtl/dfts_sram_512x32.sv \
  rtl/dfts_ctrl.sv \
  rtl/dfts_agu.sv \
  rtl/dfts_xbar.sv \
  rtl/dfts_bank_port.sv \
  rtl/dfts_butterfly.sv \
  rtl/dfts_twiddle.sv \
  rtl/dfts_twiddle_mult.sv \
  tests/unit/engine_tb.sv \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

# Run. The macro models print every access, so only the bench's own lines
# are kept on the console.
status=0
"$build/obj/Vengine_tb" +vectors="$build" > "$build/run.log" 2>&1 || status=$?
grep -v -e "Reading " -e "Writing " "$build/run.log" | tail -60

if [ "$status" -ne 0 ] || ! grep -q "^engine_tb: PASS" "$build/run.log"; then
  echo "engine_tb failed"
  exit 1
fi
