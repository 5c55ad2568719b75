#!/usr/bin/env bash
# ============================================================================
# run_xcheck.sh  Four-state reset check of lectoure_dfts
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

usage() {
  echo "usage: run_xcheck.sh [--fault | --netlist FILE]" >&2
  exit 2
}

fault=0
netlist=
while [ $# -gt 0 ]; do
  case $1 in
    --fault)   fault=1; shift ;;
    --netlist) [ $# -ge 2 ] || usage; netlist=$2; shift 2 ;;
    *)         usage ;;
  esac
done
[ "$fault" -eq 0 ] || [ -z "$netlist" ] || usage

fail() {
  echo "run_xcheck: $*" >&2
  echo "run_xcheck: FAIL"
  exit 1
}

# The simulator command is given by the tool setup and reads a Verilog
# argument file.
[ -n "${SIM_FOURSTATE:-}" ] || fail "SIM_FOURSTATE is not set (four-state simulator command, see tools/)"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
command -v timeout > /dev/null || fail "timeout not found"

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
macros=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
libraries=(
  "$cells/primitives.v"
  "$cells/sky130_fd_sc_hd.v"
  "$macros/sky130_sram_2kbyte_1rw1r_32x512_8.v"
  "$macros/sky130_sram_1kbyte_1rw1r_32x256_8.v"
)
for file in "${libraries[@]}" tests/xcheck/xcheck_tb.sv; do
  [ -f "$file" ] || fail "missing $file"
done

# ----------------------------------------------------------------------------
# Design sources
# ----------------------------------------------------------------------------

if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || fail "missing netlist $netlist"
  out=build/xcheck/netlist
  sources=("$(realpath "$netlist")")
else
  out=build/xcheck/rtl
  rtl=rtl
  if [ "$fault" -eq 1 ]; then
    out=build/xcheck/fault
    rtl=$out/rtl
  fi
  mkdir -p "$out"

  # Fault: the reset of the output unit's valid flop (valid_q, behind
  # out_valid) is removed from a copy of the RTL.
  if [ "$fault" -eq 1 ]; then
    rm -rf "$rtl"
    cp -r rtl "$rtl"
    sed -i '0,/^ *valid_q *<= *1'"'"'b0;$/{/^ *valid_q *<= *1'"'"'b0;$/d}' "$rtl/dfts_output.sv"
    removed=$(diff rtl/dfts_output.sv "$rtl/dfts_output.sv" | grep -c '^<' || true)
    [ "$removed" -eq 1 ] || fail "fault not inserted into $rtl/dfts_output.sv"
    echo "run_xcheck: fault inserted, dfts_output valid_q has no reset"
  fi

  packages=("$rtl/dfts_tables_pkg.sv" "$rtl/dfts_pkg.sv")
  sources=("${packages[@]}")
  for file in "$rtl"/*.sv; do
    case " ${packages[*]} " in
      *" $file "*) ;;
      *) sources+=("$file") ;;
    esac
  done
fi

# ----------------------------------------------------------------------------
# Argument file
# ----------------------------------------------------------------------------

# The testbench goes first, so its timescale also covers the macro models and
# the sources that have none.
mkdir -p "$out"
arguments=$out/xcheck.f
{
  echo "+define+FUNCTIONAL"
  echo "+define+UNIT_DELAY="
  echo "$root/tests/xcheck/xcheck_tb.sv"
  for file in "${sources[@]}"; do
    realpath "$file"
  done
  for file in "${libraries[@]}"; do
    echo "-v $file"
  done
} > "$arguments"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

log=$out/xcheck.log
status=0
# shellcheck disable=SC2086
timeout 3600 $SIM_FOURSTATE -f "$arguments" > "$log" 2>&1 || status=$?

grep -E "^xcheck: [0-9]+ cycles" "$log" || true
grep -E -A1 "^ERROR|^%Error|error:" "$log" | head -40 || true

if [ "$status" -eq 124 ]; then
  fail "simulation timed out, see $log"
fi
if [ "$status" -ne 0 ]; then
  fail "simulation exited with $status, see $log"
fi
grep -q "^xcheck: PASS$" "$log" || fail "no PASS line in $log"
echo "run_xcheck: PASS"
