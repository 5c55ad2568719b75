#!/usr/bin/env bash
# ============================================================================
# run_check.sh  Hand-off views of one revision against its layout
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

usage() {
  echo "usage: run_check.sh --views DIR --layout DIR --out DIR [--fault pin|arc]" >&2
  exit 2
}

fail() {
  echo "run_check: $*" >&2
  echo "run_check: FAIL"
  exit 1
}

views=
layout=
out=
fault=
while [ $# -gt 0 ]; do
  case $1 in
    --views)  [ $# -ge 2 ] || usage; views=$2; shift 2 ;;
    --layout) [ $# -ge 2 ] || usage; layout=$2; shift 2 ;;
    --out)    [ $# -ge 2 ] || usage; out=$2; shift 2 ;;
    --fault)  [ $# -ge 2 ] || usage; fault=$2; shift 2 ;;
    *)        usage ;;
  esac
done
[ -n "$views" ] && [ -n "$layout" ] && [ -n "$out" ] || usage
case $fault in
  ""|pin|arc) ;;
  *) usage ;;
esac

# Slack bound between the model at the top and flat timing
bound_ps=10

# Ports that are compared at no corner: the clocks, the mode pins that case
# analysis holds, and the resets, whose budget is a maximum delay from the pin
# that leaves out the clock latency, which a model's check arc holds.
skipped=(clk axi_clk scan_en test_mode rst_n axi_rst_n)

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

for tool in python3 sta; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${CELL_LIB_DIR:-}" ] || fail "CELL_LIB_DIR is not set (the cell Liberty folder)"
[ -n "${SRAM_LIB_FILES:-}" ] || fail "SRAM_LIB_FILES is not set (the SRAM Liberty views)"

design=lectoure_dfts
view=$views/$design
corners=(ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95)
inputs=("$view.lef" "$view.v" "$view.pg.v" "${view}_func.sdc" "${view}_max.spef" "${view}_min.spef"
        "$layout/6_final.def")
for corner in "${corners[@]}"; do
  inputs+=("${view}_$corner.lib" "$CELL_LIB_DIR/sky130_fd_sc_hd__$corner.lib")
done
for file in "${inputs[@]}" $SRAM_LIB_FILES; do
  [ -s "$file" ] || fail "missing input $file"
done

mkdir -p "$out"
lef=$view.lef
declare -A model
for corner in "${corners[@]}"; do
  model[$corner]=${view}_$corner.lib
done

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# pin: in_sof moved from the west edge to the north edge of the LEF
# arc: the slow model asks 150 ps less setup time at in_sof, well beyond the
# port's own difference from flat timing (-44 ps in release 1.1)
if [ "$fault" = pin ]; then
  lef=$out/${design}_pin_fault.lef
  python3 - "$view.lef" "$lef" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
height = float(re.search(r"SIZE\s+\S+\s+BY\s+(\S+)\s*;", text).group(1))
pin = re.search(r"(  PIN in_sof\n.*?\n  END in_sof\n)", text, re.S).group(1)
def north(match):
    x0, y0, x1, y1 = (float(value) for value in match.groups())
    return f"RECT {y0:.3f} {height - (x1 - x0):.3f} {y1:.3f} {height:.3f} ;"
moved = re.sub(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", north, pin)
open(sys.argv[2], "w").write(text.replace(pin, moved))
EOF
elif [ "$fault" = arc ]; then
  model[ss_100C_1v60]=$out/${design}_ss_100C_1v60_arc_fault.lib
  python3 - "${view}_ss_100C_1v60.lib" "${model[ss_100C_1v60]}" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
start = text.index('pin("in_sof")')
setup = text.index("timing_type : setup_rising;", start)
end = re.compile(r"\n {6}\}\n").search(text, setup).end()
def earlier(match):
    return ",".join(f"{float(value) - 0.15:.6g}" for value in match.group(1).split(","))
shifted = re.sub(r'(?<=")([-\d.,e]+)(?=")', earlier, text[setup:end])
open(sys.argv[2], "w").write(text[:setup] + shifted + text[end:])
EOF
fi

# ------------------------------------------------------------------------------
# Pins, outline and obstructions
# ------------------------------------------------------------------------------

status=0
libs=()
for corner in "${corners[@]}"; do
  libs+=(--lib "${model[$corner]}")
done
python3 tests/views/check_views.py pins --lef "$lef" "${libs[@]}" \
  --netlist "$view.v" --netlist "$view.pg.v" --layout-def "$layout/6_final.def" || status=1
[ "$fault" = pin ] && exit $status

# The abstract must also be read by the layout tool without a complaint.
command -v openroad > /dev/null || fail "openroad not found"
[ -s "${TECH_LEF:-}" ] || fail "TECH_LEF is not set (the technology LEF)"
DESIGN=$design LEF_FILE=$lef openroad -no_init -no_splash -exit tests/views/read_abstract.tcl \
  > "$out/read_abstract.log" 2>&1 || fail "the layout tool could not read $lef (see $out/read_abstract.log)"
if grep -E "ERROR|WARNING" "$out/read_abstract.log"; then
  echo "run_check: the layout tool complained about $lef"
  status=1
fi
grep "^read_abstract:" "$out/read_abstract.log" || fail "no result in $out/read_abstract.log"

# ------------------------------------------------------------------------------
# Port slacks, flat and at the top
# ------------------------------------------------------------------------------

# name corner side rc
checks=("setup ss_100C_1v60 max max" "hold ff_n40C_1v95 min min")

timing() {
  local label=$1 result=$2
  shift 2
  env "$@" OUT_FILE="$result" sta -no_init -exit -threads 4 tests/views/port_timing.tcl \
    > "${result%.tsv}.log" 2>&1 || fail "$label timing stopped (see ${result%.tsv}.log)"
  grep -q "^end$" "$result" 2>/dev/null || fail "$label timing did not finish (see ${result%.tsv}.log)"
}

for check in "${checks[@]}"; do
  read -r name corner side rc <<< "$check"
  [ "$fault" = arc ] && [ "$name" != setup ] && continue
  flat=$out/flat_$name.tsv
  top=$out/top_$name${fault:+_$fault}.tsv

  if [ "$fault" != arc ] || [ ! -s "$flat" ]; then
    timing "flat $name" "$flat" SIDE=$side TOP=$design BLOCK_INSTANCE= \
      LIB_FILES="$CELL_LIB_DIR/sky130_fd_sc_hd__$corner.lib $SRAM_LIB_FILES" \
      NETLIST_FILE="$view.pg.v" SDC_FILE="${view}_func.sdc" SPEF_FILE="${view}_$rc.spef"
  fi

  python3 tests/views/check_views.py top --netlist "$view.v" --sdc "${view}_func.sdc" --flat "$flat" \
    --top-verilog "$out/top.v" --top-sdc "$out/top_$name.sdc"
  timing "top $name" "$top" SIDE=$side TOP=${design}_top BLOCK_INSTANCE=u_block \
    LIB_FILES="$CELL_LIB_DIR/sky130_fd_sc_hd__$corner.lib ${model[$corner]}" \
    NETLIST_FILE="$out/top.v" SDC_FILE="$out/top_$name.sdc" SPEF_FILE=

  python3 tests/views/check_views.py compare --label "$name $corner" --flat "$flat" --top "$top" \
    --bound-ps $bound_ps "${skipped[@]/#/--skip=}" || status=1
done

if [ $status -ne 0 ]; then
  echo "run_check: FAIL"
else
  echo "run_check: PASS"
fi
exit $status
