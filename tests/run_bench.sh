#!/usr/bin/env bash
# ==========================================================================
# run_bench.sh : build the top-level bench and run every run
# ==========================================================================

set -u

# Settings
# BENCH_META=1 builds the bench with the synchroniser model in place of
# amc_sync; BENCH_ARGS holds plusargs for every run, and arguments, when
# given, replace the run list.
root="$(cd "$(dirname "$0")/.." && pwd)"
out="${BENCH_OUT:-$root/build/bench}"
rtl_dir="${BENCH_RTL:-$root/rtl}"
tb_dir="${BENCH_TB:-$root/tb}"
meta="${BENCH_META:-0}"
seed="${META_SEED:-1}"
extra="${BENCH_ARGS:-}"
period_ns=12

# Plusargs of each run, from design.json's list
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
                      "$root/design.json")
if [ ${#runs[@]} -eq 0 ]; then
  echo "no run in $root/design.json"
  exit 1
fi
if [ $# -gt 0 ]; then
  runs=("$@")
fi

mkdir -p "$out" || exit 1
out="$(cd "$out" && pwd)"
rtl_dir="$(cd "$rtl_dir" && pwd)" || exit 1
tb_dir="$(cd "$tb_dir" && pwd)" || exit 1

# Other sources than the checkout's are linked where the bench expects
# them, so the runs read tests/cases from the folder they start in
run_dir="$root"
if [ "$rtl_dir" != "$root/rtl" ] || [ "$tb_dir" != "$root/tb" ]; then
  run_dir="$out/src"
  rm -rf "$run_dir"
  mkdir -p "$run_dir/tests"
  ln -s "$rtl_dir" "$run_dir/rtl"
  ln -s "$tb_dir" "$run_dir/tb"
  ln -s "$root/tests/cases" "$run_dir/tests/cases"
fi

# The model is named before the library search reaches rtl/amc_sync.sv
model=()
if [ "$meta" = 1 ]; then
  model=("$root/tests/meta/amc_sync_meta.sv")
fi

# Build once for all runs
cd "$run_dir" || exit 1
if ! verilator --binary --timing -j 4 \
    --x-assign unique --x-initial unique -Wno-fatal \
    --top-module valerian_amc_tb -f tb/bench.f "${model[@]}" \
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
  name="$(echo "$args $extra" | sed -e 's/^+test=//' -e 's/ *$//' -e 's/ +case=/_/' -e 's/,/_/g' \
                                   -e 's/ +/_/g' -e 's/=/_/g')"
  log="$out/$name.log"
  more=""
  if [ "$meta" = 1 ]; then
    more="+meta_seed=$seed"
  fi
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/valerian_amc_tb" $args $extra $more "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)
  last="$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)"
  aperture=""
  if [ "$meta" = 1 ]; then
    captures="$(awk '/^META / {n += $5} END {print n + 0}' "$log")"
    wide="$(awk '/^META / {n += $10} END {print n + 0}' "$log")"
    aperture="$(printf 'aperture %d (%d wide)' "$captures" "$wide")"
  fi
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf "PASS  %-40s %6.2f s  %s\n" "$name" "$seconds" "$aperture"
  else
    failed=$((failed + 1))
    printf "FAIL  %-40s %6.2f s  %s  %s\n" "$name" "$seconds" "$aperture" "$(grep -m1 'CHECK FAILED' "$log")"
  fi
  grep '^FIGURE' "$log" | sed 's/^/      /'
done

if [ "$meta" = 1 ]; then
  echo "$passed passed, $failed failed, seed $seed"
else
  echo "$passed passed, $failed failed"
fi
[ $failed -eq 0 ]
