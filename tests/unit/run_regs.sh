#!/usr/bin/env bash
# ============================================================================
# run_regs.sh  Build and run the register file testbench
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

: "${PDK_ROOT:?PDK_ROOT is not set}"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
macros=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
out=build/regs
seeds=${REGS_SEEDS:-"1 2 3 4 5 6 7 8"}

# The compiled simulator is given by the tool setup and takes Verilator's
# options.
[ -n "${SIM_TWOSTATE:-}" ] || { echo "run_regs: SIM_TWOSTATE is not set (compiled simulator command, see tools/)"; exit 1; }
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
            "$macros/sky130_sram_1kbyte_1rw1r_32x256_8.v"; do
  [ -f "$file" ] || { echo "run_regs: missing $file"; exit 1; }
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

mkdir -p "$out"

$SIM_TWOSTATE --binary --timing --assert -j 2 \
  -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL -DUNIT_DELAY= \
  --timescale 1ns/1ps --output-split-cfuncs 0 \
  --x-assign unique --x-initial unique \
  --top-module regs_tb \
  --Mdir "$out/obj" -o regs_tb \
  "$cells/primitives.v" \
  "$cells/sky130_fd_sc_hd.v" \
  "$macros/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
  rtl/dfts_sram_256x32.sv \
  rtl/dfts_clock_gate.sv \
  rtl/dfts_sync.sv \
  rtl/dfts_reset_sync.sv \
  rtl/dfts_map_port.sv \
  rtl/dfts_regs.sv \
  tests/unit/regs_tb.sv \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; echo "run_regs: build failed"; exit 1; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Each seed starts every flop and the RAM from its own random state.
status=0
for seed in $seeds; do
  log=$out/regs_seed$seed.log
  if ! timeout 600 "$out/obj/regs_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$log" 2>&1; then
    echo "run_regs: seed $seed exited with an error"
    status=1
  fi
  grep -E "^(ok|FAILED) |^FAIL " "$log" | sed "s/^/seed $seed: /" || true
  summary=$(grep -E "^regs_tb: [0-9]+ passed, [0-9]+ failed$" "$log" || true)
  if [ -z "$summary" ]; then
    echo "run_regs: seed $seed printed no summary"
    status=1
  elif [ "${summary##*, }" != "0 failed" ]; then
    status=1
  fi

  # the RAM model reports a write and a read of one word at one edge
  if grep -q "Writing and reading" "$log"; then
    echo "run_regs: seed $seed wrote a word that port 1 read at the same edge"
    status=1
  fi
  echo "seed $seed: ${summary:-no summary}"
done

if [ "$status" -ne 0 ]; then
  echo "run_regs: FAIL"
  exit 1
fi
echo "run_regs: PASS"
