#!/usr/bin/env bash
# ============================================================================
# run_scan.sh  Scan shift simulation of a stitched netlist
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

usage() {
  echo "usage: run_scan.sh [--lengths N0,...,N7] [--fault] [--out DIR] [NETLIST]" >&2
  exit 2
}

fail() {
  echo "run_scan: $*" >&2
  echo "run_scan: FAIL"
  exit 1
}

lengths=
netlist=
fault=0
out=build/scan/run
while [ $# -gt 0 ]; do
  case $1 in
    --lengths) [ $# -ge 2 ] || usage; lengths=$2; shift 2 ;;
    --fault)   fault=1; shift ;;
    --out)     [ $# -ge 2 ] || usage; out=$2; shift 2 ;;
    -*)        usage ;;
    *)         [ -z "$netlist" ] || usage; netlist=$1; shift ;;
  esac
done

# The compiled simulator is given by the tool setup and takes Verilator's
# options.
[ -n "${SIM_TWOSTATE:-}" ] || fail "SIM_TWOSTATE is not set (compiled simulator command, see tools/)"
for tool in python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

# The newest netlist that the layout flow wrote after stitching. Its
# synthesis netlists (1_*) have no chains yet.
if [ -z "$netlist" ]; then
  results=build/lectoure_dfts/results/sky130hd/lectoure_dfts/base
  netlist=$(ls -t "$results"/[2-9]*.v 2> /dev/null | head -1 || true)
  [ -n "$netlist" ] || fail "no stitched netlist under $results, give one as an argument"
fi
[ -f "$netlist" ] || fail "missing netlist $netlist"
echo "run_scan: netlist $netlist"

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
macros=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
models=(
  "$cells/primitives.v"
  "$cells/sky130_fd_sc_hd.v"
  "$macros/sky130_sram_2kbyte_1rw1r_32x512_8.v"
  "$macros/sky130_sram_1kbyte_1rw1r_32x256_8.v"
)
for file in "${models[@]}" tests/scan/scan_tb.sv tests/scan/count_chains.py; do
  [ -f "$file" ] || fail "missing $file"
done

mkdir -p "$out"

# ----------------------------------------------------------------------------
# Expected lengths
# ----------------------------------------------------------------------------

# Given lengths take precedence, and a netlist that cannot be traced is then
# still simulated.
traced=
if python3 tests/scan/count_chains.py "$netlist" > "$out/chains.txt" 2> "$out/chains.err"; then
  traced=$(sed -n 's/^lengths //p' "$out/chains.txt")
fi
cat "$out/chains.txt" "$out/chains.err"
if [ -z "$lengths" ]; then
  [ -n "$traced" ] || fail "chains could not be traced in $netlist"
  lengths=$traced
elif [ "$lengths" != "$traced" ]; then
  echo "run_scan: given lengths $lengths, traced ${traced:-none}"
fi

IFS=, read -r -a expected <<< "$lengths"
[ "${#expected[@]}" -eq 8 ] || fail "eight lengths expected, got '$lengths'"
longest=0
for length in "${expected[@]}"; do
  [[ $length =~ ^[0-9]+$ ]] || fail "bad length '$length'"
  [ "$length" -le "$longest" ] || longest=$length
done

# The search runs a quarter past the longest chain, so that a longer chain is
# still measured.
limit=$((longest + longest / 4 + 16))

# ----------------------------------------------------------------------------
# Fault
# ----------------------------------------------------------------------------

# With --fault, the scan input of the middle scan flop in the netlist's order
# is tied low in a copy, which breaks one chain while the lengths stay those
# traced on the intact netlist. The run must then fail. Spare flops are passed
# over, since their scan input is tied low already.
if [ "$fault" -eq 1 ]; then
  faulty=$out/fault.v
  python3 - "$netlist" "$faulty" << 'PYTHON' || fail "fault not inserted"
import re
import sys
text = open(sys.argv[1]).read()
pins = []
for pin in re.finditer(r"\.SCD\(([^()]*)\)", text):
    head = text.rfind(" sky130_", 0, pin.start())
    instance = text[head:pin.start()].split()[1].lstrip("\\")
    if not instance.startswith("spare_"):
        pins.append(pin)
if not pins:
    sys.exit("no SCD pin of a chained flop in the netlist")
pin = pins[len(pins) // 2]
open(sys.argv[2], "w").write(text[:pin.start()] + ".SCD(1'b0)" + text[pin.end():])
print(f"run_scan: fault inserted, SCD pin {len(pins) // 2} of {len(pins)} (net {pin.group(1).strip()}) tied low")
PYTHON
  netlist=$faulty
fi

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

# The netlist is large and the run is short, so the model is compiled in
# small files without optimisation.
rm -rf "$out/obj"
timeout 3600 $SIM_TWOSTATE --binary --timing -j 2 \
  --output-groups 0 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL -DUNIT_DELAY= \
  --timescale 1ns/1ps \
  --x-assign unique --x-initial unique \
  --top-module scan_tb \
  --Mdir "$out/obj" -o scan_tb \
  "${models[@]}" "$(realpath "$netlist")" tests/scan/scan_tb.sv \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; fail "build failed, see $out/build.log"; }

# Every flop and RAM word starts from its own random value.
status=0
timeout 3600 "$out/obj/scan_tb" +length_limit="$limit" \
  +verilator+rand+reset+2 +verilator+seed+7 > "$out/run.log" 2>&1 || status=$?
grep "^scan: " "$out/run.log" || true
[ "$status" -eq 0 ] || fail "simulation exited with $status, see $out/run.log"
grep -q "^scan: PASS$" "$out/run.log" || fail "no PASS line in $out/run.log"

# ----------------------------------------------------------------------------
# Lengths
# ----------------------------------------------------------------------------

mismatches=0
for chain in 0 1 2 3 4 5 6 7; do
  measured=$(sed -n "s/^scan: chain $chain length \([0-9]*\).*/\1/p" "$out/run.log")
  if [ "$measured" != "${expected[$chain]}" ]; then
    echo "run_scan: chain $chain measured ${measured:-nothing}, expected ${expected[$chain]}"
    mismatches=$((mismatches + 1))
  fi
done
[ "$mismatches" -eq 0 ] || fail "$mismatches chains differ from the expected lengths"
echo "run_scan: PASS"
