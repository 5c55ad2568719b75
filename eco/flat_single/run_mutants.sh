#!/usr/bin/env bash
# ============================================================================
# run_mutants.sh  Mutants of the FLAT_SINGLE logic on the patched testbench
# ============================================================================

set -euo pipefail

caller=$PWD
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

usage() {
  echo "usage: run_mutants.sh [--rtl DIR] [--out DIR]" >&2
  exit 2
}

# Exit 1 is a surviving mutant or a failing unmutated RTL. Exit 2 means that
# the check could not run, and counts as a failure too.
cannot_run() {
  echo "run_mutants: $*" >&2
  echo "run_mutants: CANNOT RUN"
  exit 2
}

rtl_dir=build/flat_single/rtl
out=build/flat_single/mutants
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) [ $# -ge 2 ] || usage; rtl_dir=$2; shift 2 ;;
    --out) [ $# -ge 2 ] || usage; out=$2; shift 2 ;;
    *)     usage ;;
  esac
done

case $rtl_dir in
  /*) ;;
  *)  rtl_dir=$caller/$rtl_dir ;;
esac
case $out in
  /*) ;;
  *)  out=$caller/$out ;;
esac
[ -d "$rtl_dir" ] || cannot_run "no RTL folder $rtl_dir (make flat-single-sources)"
rtl_dir=$(cd "$rtl_dir" && pwd)
mkdir -p "$out"
out=$(cd "$out" && pwd)

compat=$root/tests/compat/run_compat.sh
[ -f "$compat" ] || cannot_run "missing $compat"

# Register run for the read-back, flat_single for everything else
runs=(test=regs,seed=7 test=flat_single,seed=11)

# ----------------------------------------------------------------------------
# Mutant edits
# ----------------------------------------------------------------------------

names=(no_reset strobe_1 data_bit_0 read_bit_2 read_zero first_only last_only first_alone every_beat inverted
       last_alone every_beat_raw)

# Applies mutant $1 to the RTL copy in $2 and sets the changed-line count
# that each touched file must show against the patched RTL.
mutate() {
  local rtl=$2
  local q="'"
  case $1 in
    no_reset)
      sed -i "/^      flat_single   <= 1${q}b0;$/d" "$rtl/dfts_regs.sv"
      expected=(dfts_regs.sv:1)
      ;;
    strobe_1)
      sed -i -e '/^        flat_single <= w_data\[1\];$/d' \
             -e '/^      if (aw_word == WORD_IRQ_ENABLE && w_strb\[0\]) begin$/i\
      if (aw_word == WORD_CTRL && w_strb[1]) begin\
        flat_single <= w_data[1];\
      end' "$rtl/dfts_regs.sv"
      expected=(dfts_regs.sv:2)
      ;;
    data_bit_0)
      sed -i 's/^        flat_single <= w_data\[1\];$/        flat_single <= w_data[0];/' "$rtl/dfts_regs.sv"
      expected=(dfts_regs.sv:2)
      ;;
    read_bit_2)
      sed -i "s/^      WORD_CTRL       : read_value = {30${q}d0, flat_single, enable};$/      WORD_CTRL       : read_value = {29${q}d0, flat_single, 1${q}b0, enable};/" \
        "$rtl/dfts_regs.sv"
      expected=(dfts_regs.sv:2)
      ;;
    read_zero)
      sed -i "s/^      WORD_CTRL       : read_value = {30${q}d0, flat_single, enable};$/      WORD_CTRL       : read_value = {30${q}d0, 1${q}b0, enable};/" \
        "$rtl/dfts_regs.sv"
      expected=(dfts_regs.sv:2)
      ;;
    first_only)
      sed -i 's/^      issue_control.last    = next_entry\[MAP_LAST\] & ~(flat_single & next_entry\[MAP_FIRST\]);$/      issue_control.last    = next_entry[MAP_LAST];/' \
        "$rtl/dfts_mapper.sv"
      expected=(dfts_mapper.sv:2)
      ;;
    last_only)
      sed -i 's/^      issue_control.first   = next_entry\[MAP_FIRST\] & ~(flat_single & next_entry\[MAP_LAST\]);$/      issue_control.first   = next_entry[MAP_FIRST];/' \
        "$rtl/dfts_mapper.sv"
      expected=(dfts_mapper.sv:2)
      ;;
    first_alone)
      sed -i 's/^      issue_control.first   = next_entry\[MAP_FIRST\] & ~(flat_single & next_entry\[MAP_LAST\]);$/      issue_control.first   = next_entry[MAP_FIRST] \& ~flat_single;/' \
        "$rtl/dfts_mapper.sv"
      expected=(dfts_mapper.sv:2)
      ;;
    last_alone)
      sed -i 's/^      issue_control.last    = next_entry\[MAP_LAST\] & ~(flat_single & next_entry\[MAP_FIRST\]);$/      issue_control.last    = next_entry[MAP_LAST] \& ~flat_single;/' \
        "$rtl/dfts_mapper.sv"
      expected=(dfts_mapper.sv:2)
      ;;
    every_beat)
      # beats 1 and 2 apply the current bit to the held FIRST and LAST
      sed -i -e 's/^    issue_control.first   = block_first;$/    issue_control.first   = block_first \& ~(flat_single \& block_last);/' \
             -e 's/^    issue_control.last    = block_last;$/    issue_control.last    = block_last \& ~(flat_single \& block_first);/' \
        "$rtl/dfts_mapper.sv"
      expected=(dfts_mapper.sv:4)
      ;;
    every_beat_raw)
      # as every_beat, with the entry's own FIRST and LAST held, so that a
      # change from 1 to 0 inside a block shows too
      sed -i -e 's/^    issue_control.first   = block_first;$/    issue_control.first   = block_first \& ~(flat_single \& block_last);/' \
             -e 's/^    issue_control.last    = block_last;$/    issue_control.last    = block_last \& ~(flat_single \& block_first);/' \
             -e 's/^        block_first   <= issue_control.first;$/        block_first   <= next_entry[MAP_FIRST];/' \
             -e 's/^        block_last    <= issue_control.last;$/        block_last    <= next_entry[MAP_LAST];/' \
        "$rtl/dfts_mapper.sv"
      expected=(dfts_mapper.sv:8)
      ;;
    inverted)
      sed -i 's/^    \.flat_single (flat_single),$/    .flat_single (~flat_single),/' "$rtl/lectoure_dfts.sv"
      expected=(lectoure_dfts.sv:2)
      ;;
    *)
      cannot_run "no edit is defined for mutant $1"
      ;;
  esac

  # An edit that matches nothing leaves the RTL as it was, and a pass would
  # then prove nothing. The counts are of removed and added lines.
  local item file lines changed
  for item in "${expected[@]}"; do
    file=${item%%:*}
    lines=${item##*:}
    changed=$(diff "$rtl_dir/$file" "$rtl/$file" | grep -c '^[<>]' || true)
    [ "$changed" -eq "$lines" ] || cannot_run "mutant $1: $file has $changed changed lines, expected $lines"
  done
  changed=$(diff -r "$rtl_dir" "$rtl" | grep -c '^[<>]' || true)
  lines=0
  for item in "${expected[@]}"; do
    lines=$((lines + ${item##*:}))
  done
  [ "$changed" -eq "$lines" ] || cannot_run "mutant $1: $changed changed lines in the RTL, expected $lines"
}

# ----------------------------------------------------------------------------
# Bench runs on one RTL copy
# ----------------------------------------------------------------------------

# Runs the patched testbench on the RTL in $1/rtl. Sets status (0 every run
# passed, 1 a run failed) and failed_runs.
run_bench() {
  local work=$1
  local selection=()
  local run
  for run in "${runs[@]}"; do
    selection+=(--run "$run")
  done

  status=0
  bash "$compat" --patched "${selection[@]}" --out "$work/bench" "$work/rtl" > "$work/bench.log" 2>&1 || status=$?
  [ "$status" -le 1 ] || { tail -5 "$work/bench.log" >&2; cannot_run "the bench did not run, see $work/bench.log"; }
  grep -q "^run_compat: ${#runs[@]} runs took" "$work/bench.log" \
    || cannot_run "the bench did not make all ${#runs[@]} runs, see $work/bench.log"

  failed_runs=$(sed -n 's/^run_compat: \([^ ]*\) FAIL (exit [0-9]*)$/\1/p' "$work/bench.log" | paste -sd ' ' -)
  if [ "$status" -eq 1 ] && [ -z "$failed_runs" ]; then
    cannot_run "the bench failed without a failing run, see $work/bench.log"
  fi
}

# ----------------------------------------------------------------------------
# Unmutated RTL
# ----------------------------------------------------------------------------

work=$out/unmutated
rm -rf "$work"
mkdir -p "$work"
cp -r "$rtl_dir" "$work/rtl"
run_bench "$work"
if [ "$status" -ne 0 ]; then
  echo "run_mutants: the unmutated RTL fails $failed_runs, see $work/bench.log"
  echo "run_mutants: FAIL"
  exit 1
fi
echo "run_mutants: unmutated RTL passes ${runs[*]}"

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

summary=$out/summary.txt
survived=0
printf '%-3s  %-15s  %-8s  %s\n' "#" "Mutant" "Verdict" "Caught by" > "$summary"
for index in "${!names[@]}"; do
  name=${names[$index]}
  work=$out/$name
  rm -rf "$work"
  mkdir -p "$work"
  cp -r "$rtl_dir" "$work/rtl"
  mutate "$name" "$work/rtl"
  diff -r "$rtl_dir" "$work/rtl" > "$work/edit.diff" || true

  run_bench "$work"
  if [ "$status" -eq 1 ]; then
    verdict=caught
    first_error=$(grep -h -m1 '^ERROR' "$work"/bench/logs/*.log | head -1 || true)
  else
    verdict=survived
    failed_runs=-
    first_error=
    survived=$((survived + 1))
  fi
  printf '%-3s  %-15s  %-8s  %s\n' "$((index + 1))" "$name" "$verdict" "$failed_runs" | tee -a "$summary"
  [ -z "$first_error" ] || echo "     ${first_error:0:150}"
done

if [ "$survived" -ne 0 ]; then
  echo "run_mutants: $survived of ${#names[@]} mutants survived, table in $summary"
  echo "run_mutants: FAIL"
  exit 1
fi
echo "run_mutants: PASS (${#names[@]} of ${#names[@]} mutants caught, table in $summary)"
