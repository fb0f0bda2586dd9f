#!/usr/bin/env bash
# ==========================================================================
# run_bench.sh : build the top-level bench and run every run
# ==========================================================================
#
# Reads tb/bench.f and the RTL it names; writes build/bench/obj (the
# simulator build) and build/bench/<run>.log, or the same under
# $BENCH_OUT when it is set. Run from anywhere; the runs
# start in the project's root, as sign-off starts them. Exits 1 when a run
# fails or the build fails.

set -u

root="$(cd "$(dirname "$0")/.." && pwd)"
out="${BENCH_OUT:-$root/build/bench}"
period_ns=12

# Plusargs of each run, as design.json lists them
runs=(
  "+test=workload"
  "+test=triggers"
  "+test=refusals"
  "+test=hold"
  "+test=backpressure"
  "+test=restart"
  "+test=overflow"
  "+test=registers"
  "+test=reset"
  "+test=dclk_stop"
  "+test=model +case=model_a,model_b"
  "+test=model +case=model_c,model_d"
)

# Build once for all runs
mkdir -p "$out"
cd "$root" || exit 1
if ! verilator --binary --timing -j 4 \
    --x-assign unique --x-initial unique -Wno-fatal \
    --top-module valerian_amc_tb -f tb/bench.f \
    --Mdir "$out/obj" -o valerian_amc_tb > "$out/build.log" 2>&1; then
  grep -E "%Error" "$out/build.log" | head -20
  echo "build failed, see $out/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# A run passes when its last bench line is BENCH PASS
passed=0
failed=0
for args in "${runs[@]}"; do
  name="$(echo "$args" | sed -e 's/+test=//' -e 's/ +case=/_/' -e 's/,/_/g')"
  log="$out/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/valerian_amc_tb" $args "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)
  last="$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)"
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf "PASS  %-40s %6.2f s\n" "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf "FAIL  %-40s %6.2f s  %s\n" "$name" "$seconds" "$(grep -m1 'CHECK FAILED' "$log")"
  fi
  grep '^FIGURE' "$log" | sed 's/^/      /'
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
