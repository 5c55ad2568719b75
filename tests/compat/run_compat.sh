#!/usr/bin/env bash
# ============================================================================
# run_compat.sh  Testbench runs on the FLAT_SINGLE RTL
# ============================================================================

set -euo pipefail

caller=$PWD
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

usage() {
  echo "usage: run_compat.sh [--patched] [--run NAME]... [--out DIR] RTL_DIR" >&2
  exit 2
}

# Exit 1 is a verdict. Exit 2 means that the check could not run, so that a
# caller expecting a failure does not take a broken build for one.
cannot_run() {
  echo "run_compat: $*" >&2
  echo "run_compat: CANNOT RUN"
  exit 2
}

patched=0
out=
rtl_dir=
selected=()
while [ $# -gt 0 ]; do
  case $1 in
    --patched) patched=1; shift ;;
    --run)     [ $# -ge 2 ] || usage; selected+=("$2"); shift 2 ;;
    --out)     [ $# -ge 2 ] || usage; out=$2; shift 2 ;;
    -*)        usage ;;
    *)         [ -z "$rtl_dir" ] || usage; rtl_dir=$1; shift ;;
  esac
done
[ -n "$rtl_dir" ] || usage

# paths given are taken from the caller's folder
case $rtl_dir in
  /*) ;;
  *)  rtl_dir=$caller/$rtl_dir ;;
esac
[ -d "$rtl_dir" ] || cannot_run "no RTL folder $rtl_dir"
rtl_dir=$(cd "$rtl_dir" && pwd)
case $out in
  "") out=$root/build/compat/unpatched
      [ "$patched" -eq 0 ] || out=$root/build/compat/patched ;;
  /*) ;;
  *)  out=$caller/$out ;;
esac

# ----------------------------------------------------------------------------
# Tools and models
# ----------------------------------------------------------------------------

# The compiled simulator is given by the tool setup and takes Verilator's
# options.
[ -n "${SIM_TWOSTATE:-}" ] || cannot_run "SIM_TWOSTATE is not set (compiled simulator command, see tools/)"
[ -n "${PDK_ROOT:-}" ] || cannot_run "PDK_ROOT is not set"
for tool in python3 timeout patch; do
  command -v "$tool" > /dev/null || cannot_run "$tool not found"
done

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
macros=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog

rm -rf "$out"
mkdir -p "$out/models" "$out/logs"
out=$(cd "$out" && pwd)

# The macro models print every access unless VERBOSE is 0.
for name in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  [ -f "$macros/$name.v" ] || cannot_run "missing $macros/$name.v"
  sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' "$macros/$name.v" > "$out/models/$name.v"
  grep -q 'parameter VERBOSE = 0 ;' "$out/models/$name.v" || cannot_run "cannot quiet the model $name"
done
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  [ -f "$file" ] || cannot_run "missing $file"
done

# ----------------------------------------------------------------------------
# Testbench tree
# ----------------------------------------------------------------------------

# The locked testbench runs from the repository. The patched one runs from a
# copy of tb/, tests/ and design.json with the revision's patch applied.
tree=$root
if [ "$patched" -eq 1 ]; then
  tree=$out/tree
  patch_file=$root/eco/flat_single/tb.patch
  [ -f "$patch_file" ] || cannot_run "missing $patch_file"
  mkdir -p "$tree"
  cp -r tb tests design.json "$tree/"
  (cd "$tree" && patch -p1 --batch --no-backup-if-mismatch -i "$patch_file") > "$out/patch.log" 2>&1 \
    || { cat "$out/patch.log" >&2; cannot_run "the testbench patch does not apply"; }
  echo "run_compat: testbench patch applied in $tree"
fi

read_design() {
  python3 - "$tree/design.json" "$1" << 'EOF'
import json
import sys

design = json.load(open(sys.argv[1]))
bench = design["bench"]
values = {
    "files": design["files"],
    "bench_files": bench["files"],
    "plusargs": bench["plusargs"],
    "period": [str(design["clocks"][0]["period_ns"])],
    "timescale": [bench.get("timescale") or "1ns/1ps"],
    "top": [bench["top"]],
}
print("\n".join(values[sys.argv[2]]))
EOF
}

mapfile -t design_files < <(read_design files)
mapfile -t bench_files < <(read_design bench_files)
mapfile -t plusargs < <(read_design plusargs)
period=$(read_design period)
timescale=$(read_design timescale)
bench_top=$(read_design top)
[ "${#design_files[@]}" -gt 0 ] || cannot_run "no design files in design.json"
[ "${#plusargs[@]}" -gt 0 ] || cannot_run "no bench runs in design.json"

sources=()
for file in "${design_files[@]}"; do
  [ -f "$rtl_dir/${file#rtl/}" ] || cannot_run "missing $rtl_dir/${file#rtl/}"
  sources+=("$rtl_dir/${file#rtl/}")
done
bench=()
for file in "${bench_files[@]}"; do
  [ -f "$tree/$file" ] || cannot_run "missing $tree/$file"
  bench+=("$tree/$file")
done

# ----------------------------------------------------------------------------
# Build, with the options of the sign-off bench
# ----------------------------------------------------------------------------

echo "run_compat: RTL from $rtl_dir, testbench from $tree"
$SIM_TWOSTATE --binary --timing -j 4 \
  --timescale "$timescale" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique \
  --top-module "$bench_top" \
  -Mdir "$out/obj" -o bench \
  "$cells/primitives.v" \
  "$cells/sky130_fd_sc_hd.v" \
  "$out"/models/*.v \
  "${sources[@]}" \
  "${bench[@]}" \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log" >&2; cannot_run "build failed, see $out/build.log"; }
[ -x "$out/obj/bench" ] || cannot_run "the build left no executable"

# ----------------------------------------------------------------------------
# Verdict of one run
# ----------------------------------------------------------------------------

run_passed() {
  local log=$1
  local status=$2
  [ "$status" -eq 0 ] && grep -qx 'BENCH PASS' "$log" && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"
}

# The locked register run writes CTRL with full strobes and random data, and
# knows only bit 0 on read-back. On the new RTL it must fail with read-back
# errors of CTRL that differ in bit 1 alone, and with nothing else.
ctrl_errors_only() {
  local log=$1
  local status=$2
  python3 - "$log" "$status" << 'EOF'
import re
import sys

lines = open(sys.argv[1], errors="replace").read().splitlines()
readback = re.compile(r"^ERROR at [0-9.]+ ns: [^:]+: register 000 reads ([0-9a-f]{8}), "
                      r"expected ([0-9a-f]{8}) \(mask ffffffff\)$")
errors = [line for line in lines if line.startswith("ERROR")]
others = [line for line in errors if not readback.match(line)]
wrong_bits = [line for line in errors if readback.match(line)
              and int(readback.match(line).group(1), 16) ^ int(readback.match(line).group(2), 16) != 2]
summary = [line for line in lines if re.match(r"^Run \S+ ended at cycle \d+ with \d+ errors$", line)]
problems = []
if sys.argv[2] != "0":
    problems.append(f"exit status {sys.argv[2]}")
if "BENCH FAIL" not in lines:
    problems.append("no BENCH FAIL")
if any(line.startswith("%Error") for line in lines):
    problems.append("a simulator error or failed assertion")
if not errors:
    problems.append("no CTRL read-back error")
if others:
    problems.append(f"{len(others)} other errors, first: {others[0]}")
if wrong_bits:
    problems.append(f"a CTRL read-back differs beyond bit 1: {wrong_bits[0]}")
if len(summary) != 1:
    problems.append("no error count")
elif int(summary[0].split()[-2]) != len(errors):
    problems.append(f"{summary[0].split()[-2]} errors counted, {len(errors)} printed")
if problems:
    print("; ".join(problems))
    sys.exit(1)
print(f"{len(errors)} CTRL read-back errors, bit 1 alone")
EOF
}

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

runs=()
for entry in "${plusargs[@]}"; do
  name=$(echo "$entry" | sed -e 's/^+//' -e 's/ +/,/g')
  if [ "${#selected[@]}" -gt 0 ]; then
    case " ${selected[*]} " in
      *" $name "*) ;;
      *) continue ;;
    esac
  fi
  runs+=("$entry")
done
[ "${#runs[@]}" -gt 0 ] || cannot_run "no run of design.json matches ${selected[*]}"

regs_seen=0
failed=0
start_time=$SECONDS
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed -e 's/^+//' -e 's/ +/,/g')
  log=$out/logs/$name.log
  status=0
  # shellcheck disable=SC2086
  (cd "$tree" && timeout 600 "$out/obj/bench" +verilator+seed+1 $entry +period_ns="$period") \
    > "$log" 2>&1 || status=$?

  if [ "$patched" -eq 0 ] && [ "${entry%% *}" = "+test=regs" ]; then
    regs_seen=1
    if verdict=$(ctrl_errors_only "$log" "$status"); then
      echo "run_compat: $name FAIL as expected ($verdict)"
    else
      failed=1
      echo "run_compat: $name WRONG ($verdict)"
    fi
  elif run_passed "$log" "$status"; then
    echo "run_compat: $name PASS"
  else
    failed=1
    echo "run_compat: $name FAIL (exit $status)"
    grep -e '^ERROR' -e '%Error' "$log" | head -4 || true
  fi
done
echo "run_compat: ${#runs[@]} runs took $((SECONDS - start_time)) s, logs in $out/logs"

if [ "$patched" -eq 0 ] && [ "$regs_seen" -eq 0 ]; then
  cannot_run "the register run is not among the runs"
fi
if [ "$failed" -ne 0 ]; then
  echo "run_compat: FAIL"
  exit 1
fi
if [ "$patched" -eq 1 ]; then
  echo "run_compat: PASS (patched testbench, every run passes)"
else
  echo "run_compat: PASS (locked testbench, only the register run fails, on CTRL bit 1)"
fi
