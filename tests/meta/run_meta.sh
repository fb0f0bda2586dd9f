#!/usr/bin/env bash
# ==========================================================================
# run_meta.sh : top-level bench runs with metastable synchronisers
# ==========================================================================
#
# Each run is one quoted set of plusargs, for example "+test=counts";
# META_SEED sets +meta_seed (1 when unset).

set -u

root="$(cd "$(dirname "$0")/../.." && pwd)"
if [ $# -lt 4 ]; then
  echo "usage: $0 RTL_DIR TB_DIR OUT_DIR RUN..."
  exit 1
fi
rtl_dir="$(cd "$1" && pwd)" || exit 1
tb_dir="$(cd "$2" && pwd)" || exit 1
mkdir -p "$3" || exit 1
out="$(cd "$3" && pwd)"
shift 3
seed="${META_SEED:-1}"
period_ns=12

case "$out/" in
  "$root"/build/*|"$(cd "$root/build" && pwd -P)"/*) ;;
  *) echo "output folder $out is not under build/"; exit 1 ;;
esac

# Sources as the bench expects them, with the model beside them
src="$out/src"
rm -rf "$src"
mkdir -p "$src/tests"
ln -s "$rtl_dir" "$src/rtl"
ln -s "$tb_dir" "$src/tb"
ln -s "$root/tests/cases" "$src/tests/cases"
cp "$root/tests/meta/amc_sync_meta.sv" "$src/amc_sync_meta.sv"

# The model is named before the library search reaches rtl/amc_sync.sv
cd "$src" || exit 1
if ! verilator --binary --timing -j 4 \
    --x-assign unique --x-initial unique -Wno-fatal \
    --top-module valerian_amc_tb -f tb/bench.f amc_sync_meta.sv \
    --Mdir "$out/obj" -o valerian_amc_tb > "$out/build.log" 2>&1; then
  grep -E "%Error" "$out/build.log" | head -20
  echo "build failed, see $out/build.log"
  echo "0 passed, $# failed"
  exit 1
fi

# A run passes when its last bench line is BENCH PASS
passed=0
failed=0
for args in "$@"; do
  name="$(echo "$args" | sed -e 's/+test=//' -e 's/ +case=/_/' -e 's/,/_/g' -e 's/ +/_/g' -e 's/=/_/g')"
  log="$out/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/valerian_amc_tb" $args "+meta_seed=$seed" "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)
  last="$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)"
  captures="$(awk '/^META / {n += $5} END {print n + 0}' "$log")"
  wide="$(awk '/^META / {n += $10} END {print n + 0}' "$log")"
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf "PASS  %-40s %6.2f s  aperture %d (%d wide)\n" "$name" "$seconds" "$captures" "$wide"
  else
    failed=$((failed + 1))
    printf "FAIL  %-40s %6.2f s  aperture %d (%d wide)  %s\n" "$name" "$seconds" "$captures" "$wide" \
      "$(grep -m1 'CHECK FAILED' "$log")"
  fi
  grep '^FIGURE' "$log" | sed 's/^/      /'
done

echo "$passed passed, $failed failed, seed $seed"
[ $failed -eq 0 ]
