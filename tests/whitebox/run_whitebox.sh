#!/usr/bin/env bash
# ============================================================================
# run_whitebox.sh  Builds and runs the internal-state testbench
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

usage() {
  echo "usage: run_whitebox.sh [--mutant N | --fault NAME]" >&2
  exit 2
}

mutant=
fault=
while [ $# -gt 0 ]; do
  case $1 in
    --mutant) [ $# -ge 2 ] || usage; mutant=$2; shift 2 ;;
    --fault)  [ $# -ge 2 ] || usage; fault=$2; shift 2 ;;
    *)        usage ;;
  esac
done
[ -z "$mutant" ] || [ -z "$fault" ] || usage

fail() {
  echo "run_whitebox: $*" >&2
  echo "run_whitebox: FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Tools and models
# ----------------------------------------------------------------------------

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
# The compiled simulator is given by the tool setup and takes Verilator's
# options.
[ -n "${SIM_TWOSTATE:-}" ] || fail "SIM_TWOSTATE is not set (compiled simulator command, see tools/)"
for tool in python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
macros=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog

out=build/whitebox/rtl
[ -z "$mutant" ] || out=build/whitebox/mutant_$mutant
[ -z "$fault" ] || out=build/whitebox/fault_$fault
rm -rf "$out"
mkdir -p "$out/models"

# The macro models print every access unless VERBOSE is 0.
for name in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  [ -f "$macros/$name.v" ] || fail "missing $macros/$name.v"
  sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' "$macros/$name.v" > "$out/models/$name.v"
  grep -q 'parameter VERBOSE = 0 ;' "$out/models/$name.v" || fail "cannot quiet the model $name"
done
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  [ -f "$file" ] || fail "missing $file"
done

# ----------------------------------------------------------------------------
# Design sources, with one mutant or fault where asked
# ----------------------------------------------------------------------------

mapfile -t design_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ "${#design_files[@]}" -gt 0 ] || fail "no design files in design.json"

rtl=rtl
q="'"
if [ -n "$mutant" ] || [ -n "$fault" ]; then
  rtl=$out/rtl
  cp -r rtl "$rtl"
fi

if [ -n "$mutant" ]; then
  # Each change stands for the sign-off mutant of that number. Where it hits
  # one instance of a shared module, the module takes a parameter MUTANT
  # that only that instance sets, so module names stay as they are.
  case $mutant in
    2)
      sed -i -e "s/^module dfts_bank_port ($/module dfts_bank_port #(parameter bit MUTANT = 1${q}b0) (/" \
             -e "0,/^      ram_wr_en   <= 1${q}b0;$/s//      ram_wr_en   <= MUTANT;/" \
             "$rtl/dfts_bank_port.sv"
      sed -i "s/^  dfts_bank_port u_port_a0 ($/  dfts_bank_port #(.MUTANT(1${q}b1)) u_port_a0 (/" "$rtl/lectoure_dfts.sv"
      expected=("dfts_bank_port.sv:4" "lectoure_dfts.sv:2")
      ;;
    12)
      sed -i -e "s/^module dfts_sram_512x32 ($/module dfts_sram_512x32 #(parameter bit MUTANT = 1${q}b0) (/" \
             -e 's/^    .csb0   (~wr_en),$/    .csb0   (~(wr_en | MUTANT)),/' \
             "$rtl/dfts_sram_512x32.sv"
      sed -i "s/^  dfts_sram_512x32 u_bank_b2 ($/  dfts_sram_512x32 #(.MUTANT(1${q}b1)) u_bank_b2 (/" "$rtl/lectoure_dfts.sv"
      expected=("dfts_sram_512x32.sv:4" "lectoure_dfts.sv:2")
      ;;
    93)
      # running is 1 whenever the reset is low, so the phase generator
      # never stops
      sed -i -e "7s/^($/#(parameter bit MUTANT = 1${q}b0) (/" \
             -e 's/^    end else if (start) begin$/    end else if (start || MUTANT) begin/' \
             "$rtl/dfts_agu.sv"
      sed -i "s/^  dfts_agu u_agu_phase ($/  dfts_agu #(.MUTANT(1${q}b1)) u_agu_phase (/" "$rtl/lectoure_dfts.sv"
      expected=("dfts_agu.sv:4" "lectoure_dfts.sv:2")
      ;;
    97)
      # the step register of lane 1 loads in every cycle
      sed -i -e '/^        step       <= folded\[6:0\];$/d' \
             -e '/^    assign entry  = twiddle_entry(folded\[13:7\]);$/a\
\
    always_ff @(posedge clk) begin\
      if (in_valid || lane == 1) begin\
        step <= folded[6:0];\
      end\
    end' "$rtl/dfts_twiddle.sv"
      expected=("dfts_twiddle.sv:7")
      ;;
    107)
      # lane_mapper is 1 in every cycle, reset or not
      sed -i -e "s/^      lane_mapper <= 1${q}b0;$/      lane_mapper <= 1${q}b1;/" \
             -e "s/^      lane_mapper <= tag_valid\[3\] && read_tag\[3\].mapper;$/      lane_mapper <= 1${q}b1;/" \
             "$rtl/dfts_xbar.sv"
      expected=("dfts_xbar.sv:4")
      ;;
    110)
      # the engine tail never counts down, so the engine gate stays open
      sed -i "s/^    end else if (engine_tail != 3${q}d0) begin$/    end else if (1${q}b0) begin/" "$rtl/dfts_ctrl.sv"
      expected=("dfts_ctrl.sv:2")
      ;;
    *)
      fail "no change is defined for mutant $mutant (2, 12, 93, 97, 107 or 110)"
      ;;
  esac
fi

# A fault is a design error that one check of this bench must report.
if [ -n "$fault" ]; then
  case $fault in
    late_phase)
      # the phase generator starts one edge late, so the first products of
      # each pass meet twiddles of no valid phase
      sed -i "s/^  assign phase_start = start_history\[pass_depth - 4${q}d5\];$/  assign phase_start = start_history[pass_depth - 4${q}d4];/" \
        "$rtl/dfts_ctrl.sv"
      expected=("dfts_ctrl.sv:2")
      ;;
    drop_trail)
      # the bank write gate loses the trailing cycle, so port 0 stops with
      # the deselect unregistered after every write
      sed -i 's/^  assign wr_clock_enable = rst | wr_en | wr_trail;$/  assign wr_clock_enable = rst | wr_en;/' \
        "$rtl/dfts_sram_512x32.sv"
      expected=("dfts_sram_512x32.sv:2")
      ;;
    late_gate)
      # the mapper's map port gate opens only in the trailing cycle, so the
      # edge that registers each read does not reach the macro
      sed -i 's/^  assign rd_clock_enable = rd_rst | rd_en | rd_trail;$/  assign rd_clock_enable = rd_rst | rd_trail;/' \
        "$rtl/dfts_sram_256x32.sv"
      expected=("dfts_sram_256x32.sv:2")
      ;;
    reset_trail)
      # the bank trail flops take the core reset and both gates lose their
      # reset term, so a reset that cuts an access stops the port clock
      # before its trailing edge
      sed -i -e "s/^    wr_trail <= wr_en;$/    if (rst) begin\n      wr_trail <= 1${q}b0;\n      rd_trail <= 1${q}b0;\n    end else begin\n      wr_trail <= wr_en;/" \
             -e 's/^    rd_trail <= rd_en;$/      rd_trail <= rd_en;\n    end/' \
             -e 's/^  assign wr_clock_enable = rst | wr_en | wr_trail;$/  assign wr_clock_enable = wr_en | wr_trail;/' \
             -e 's/^  assign rd_clock_enable = rst | rd_en | rd_trail;$/  assign rd_clock_enable = rd_en | rd_trail;/' \
        "$rtl/dfts_sram_512x32.sv"
      expected=("dfts_sram_512x32.sv:13")
      ;;
    reset_trail_map)
      # the same in the map RAM, each trail flop taking the reset of its port
      sed -i -e "s/^    rw_trail <= rw_en;$/    if (rw_rst) begin\n      rw_trail <= 1${q}b0;\n    end else begin\n      rw_trail <= rw_en;\n    end/" \
             -e "s/^    rd_trail <= rd_en;$/    if (rd_rst) begin\n      rd_trail <= 1${q}b0;\n    end else begin\n      rd_trail <= rd_en;\n    end/" \
             -e 's/^  assign rw_clock_enable = rw_rst | rw_en | rw_trail;$/  assign rw_clock_enable = rw_en | rw_trail;/' \
             -e 's/^  assign rd_clock_enable = rd_rst | rd_en | rd_trail;$/  assign rd_clock_enable = rd_en | rd_trail;/' \
        "$rtl/dfts_sram_256x32.sv"
      expected=("dfts_sram_256x32.sv:16")
      ;;
    tag_stage)
      # the tag gate stops one edge early, so stage 3 keeps the tag before
      # the last one of each run of reads
      sed -i 's/^    \.enable      (read_valid | tag_valid\[1\] | tag_valid\[2\]),$/    .enable      (read_valid | tag_valid[1]),/' \
        "$rtl/dfts_xbar.sv"
      expected=("dfts_xbar.sv:2")
      ;;
    span_idle)
      # the span chain runs only at the swap edge, with the descriptor of
      # the previous symbol
      sed -i 's/^    \.enable      (run_state != RUN_IDLE),$/    .enable      (swap),/' "$rtl/dfts_ctrl.sv"
      expected=("dfts_ctrl.sv:2")
      ;;
    config_reset)
      # the configuration gate loses the AXI reset, so the registers keep
      # their values through it
      sed -i 's/^    \.enable      (axi_rst | write_regs),$/    .enable      (write_regs),/' "$rtl/dfts_regs.sv"
      expected=("dfts_regs.sv:2")
      ;;
    early_capture)
      # the capture gate opens a cycle early, with the select instead of
      # the issue, and misses the capture of the last read of a run
      sed -i 's/^    \.enable      (read_issued),$/    .enable      (ram_rd_en),/' "$rtl/dfts_bank_port.sv"
      expected=("dfts_bank_port.sv:2")
      ;;
    flip_wait_reset)
      # the flip counter is cleared only when both resets are high, so a
      # core reset leaves it waiting for symbols that the reset discarded
      sed -i 's/^    if (axi_rst || rst) begin$/    if (axi_rst \&\& rst) begin/' "$rtl/dfts_ctrl.sv"
      expected=("dfts_ctrl.sv:2")
      ;;
    *)
      fail "no fault is defined by the name $fault (late_phase, drop_trail, late_gate, reset_trail," \
           "reset_trail_map, tag_stage, span_idle, config_reset, early_capture or flip_wait_reset)"
      ;;
  esac
fi

if [ -n "$mutant" ] || [ -n "$fault" ]; then
  # Every change must have landed, or the run proves nothing. The counts are
  # of removed and added lines.
  for item in "${expected[@]}"; do
    file=${item%%:*}
    lines=${item##*:}
    changed=$(diff "rtl/$file" "$rtl/$file" | grep -c '^[<>]' || true)
    [ "$changed" -eq "$lines" ] || fail "${mutant:+mutant $mutant}${fault:+fault $fault}: $file has $changed changed lines, expected $lines"
  done
  echo "run_whitebox: ${mutant:+mutant $mutant}${fault:+fault $fault} applied in $rtl"
fi

sources=()
for file in "${design_files[@]}"; do
  [ -f "$file" ] || fail "missing $file"
  sources+=("$rtl/${file#rtl/}")
done

bench=(
  tb/dfts_tb_pkg.sv
  tb/dfts_tb_source.sv
  tb/dfts_tb_axi.sv
  tests/whitebox/dfts_whitebox_pkg.sv
  tests/whitebox/dfts_whitebox_sram.sv
  tests/whitebox/dfts_whitebox_port_clock.sv
  tests/whitebox/dfts_whitebox_gate.sv
  tests/whitebox/dfts_whitebox_xbar.sv
  tests/whitebox/dfts_whitebox_agu.sv
  tests/whitebox/dfts_whitebox_twiddle.sv
  tests/whitebox/dfts_whitebox_product.sv
  tests/whitebox/dfts_whitebox_shadow.sv
  tests/whitebox/dfts_whitebox_bank_port.sv
  tests/whitebox/dfts_whitebox_xbar_registers.sv
  tests/whitebox/dfts_whitebox_ctrl.sv
  tests/whitebox/dfts_whitebox_map_port.sv
  tests/whitebox/dfts_whitebox_regs.sv
  tests/whitebox/lectoure_dfts_whitebox_tb.sv
)
for file in "${bench[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

$SIM_TWOSTATE --binary --timing -j 4 \
  --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique \
  --top-module lectoure_dfts_whitebox_tb \
  -Mdir "$out/obj" \
  "$cells/primitives.v" \
  "$cells/sky130_fd_sc_hd.v" \
  "$out"/models/*.v \
  "${sources[@]}" \
  "${bench[@]}" \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; fail "build failed, see $out/build.log"; }

# ----------------------------------------------------------------------------
# Runs, each from a start of zeros and from a start of ones
# ----------------------------------------------------------------------------

# the runs of the bench's sign-off entry
runs=("+test=stream" "+test=reset_core" "+test=sizes" "+test=reset_cut" "+test=flip_reset")
starts=("+verilator+rand+reset+0" "+verilator+rand+reset+1")
failed=0
start_time=$SECONDS

for run in "${runs[@]}"; do
  for start in "${starts[@]}"; do
    name="${run#+}_${start##*+}"
    log=$out/$name.log
    status=0
    timeout 120 "$out/obj/Vlectoure_dfts_whitebox_tb" +verilator+seed+1 "$start" $run +period_ns=12.5 +require_units \
      > "$log" 2>&1 || status=$?
    if [ "$status" -eq 0 ] && grep -qx 'BENCH PASS' "$log" && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
      echo "run_whitebox: $name PASS"
    else
      failed=1
      echo "run_whitebox: $name FAIL (exit $status)"
      # first error of each kind, told apart by the message without its
      # time and instance name
      grep -e '^ERROR' -e '%Error' "$log" \
        | awk '{ kind = $0; sub(/^ERROR at [^:]*: /, "", kind); sub(/^[^ ]*: /, "", kind);
                 if (!(kind in seen)) { seen[kind] = 1; print } }' \
        | head -6 || true
    fi
    grep -e '^NOTE' "$log" | head -1 || true
  done
done

echo "run_whitebox: simulation took $((SECONDS - start_time)) s"
if [ "$failed" -ne 0 ]; then
  echo "run_whitebox: FAIL${mutant:+ (mutant $mutant caught)}${fault:+ (fault $fault caught)}"
  exit 1
fi
echo "run_whitebox: PASS${mutant:+ (mutant $mutant not caught)}${fault:+ (fault $fault not caught)}"
