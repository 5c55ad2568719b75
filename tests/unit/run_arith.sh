#!/usr/bin/env bash
# ============================================================================
# run_arith.sh  Builds and runs the arithmetic unit testbenches
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/arith
jobs=${ARITH_JOBS:-4}
seed=${ARITH_SEED:-1}

# The compiled simulator is given by the tool setup and takes Verilator's
# options.
if [ -z "${SIM_TWOSTATE:-}" ]; then
  echo "FAIL arith: SIM_TWOSTATE is not set (compiled simulator command, see tools/)"
  exit 1
fi
for tool in python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL arith: $tool not found"
    exit 1
  fi
done

mkdir -p "$out"
python3 "$root/tests/unit/gen_arith_vectors.py" "$out" --seed "$seed"

rtl=(
  "$root/rtl/dfts_tables_pkg.sv"
  "$root/rtl/dfts_pkg.sv"
  "$root/rtl/dfts_butterfly.sv"
  "$root/rtl/dfts_twiddle.sv"
  "$root/rtl/dfts_twiddle_mult.sv"
)

passed=0
failed=0

# A bench passes only if it builds, exits 0 within ten minutes and prints its
# PASS line. A build that takes over twenty minutes counts as failed.
run_bench() {
  local name=$1
  local top=${name}_tb
  local objects=$out/obj_$name
  local log=$out/$name.log

  rm -rf "$objects"
  if ! timeout 1200 $SIM_TWOSTATE --binary --timing --assert -j "$jobs" --top-module "$top" \
       -Mdir "$objects" "${rtl[@]}" "$root/tests/unit/$top.sv" > "$out/$name.build.log" 2>&1; then
    echo "FAIL $name: build failed, see $out/$name.build.log"
    failed=$((failed + 1))
    return
  fi

  if timeout 600 "$objects/V$top" +vectors="$out/$name.vec" > "$log" 2>&1 \
     && grep -q "^PASS $name:" "$log"; then
    grep "^PASS $name:" "$log"
    passed=$((passed + 1))
  else
    tail -n 12 "$log"
    echo "FAIL $name: see $log"
    failed=$((failed + 1))
  fi
}

run_bench butterfly
run_bench twiddle
run_bench twiddle_mult

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  exit 1
fi
