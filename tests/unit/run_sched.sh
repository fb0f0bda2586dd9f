#!/usr/bin/env bash
# ==========================================================================
# run_sched.sh : build and run the scheduler unit bench
# ==========================================================================
#
# Reads rtl/amc_pkg.sv, rtl/amc_sched.sv and tests/unit/amc_sched_tb.sv.
# Writes the simulator build and the log into build/sched/ (or BUILD_DIR).
# Exits 0 only when the log holds BENCH PASS; a failed build, a crash or a
# log without the line is a failure.

set -euo pipefail

# Paths
root="$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)"
build="${BUILD_DIR:-$root/build/sched}"
seed="${SEED:-1}"
mkdir -p "$build"

# Build, four threads at most
verilator --binary --timing --timescale 1ns/1ps -j 4 \
  --x-assign unique --x-initial unique \
  --top-module amc_sched_tb -Mdir "$build/obj" \
  "$root/rtl/amc_pkg.sv" \
  "$root/rtl/amc_sched.sv" \
  "$root/tests/unit/amc_sched_tb.sv" > "$build/build.log" 2>&1 || {
    cat "$build/build.log"
    echo "BENCH FAIL (build)"
    exit 1
  }

# Run from random register contents before reset
status=0
"$build/obj/Vamc_sched_tb" +seed="$seed" +verilator+rand+reset+2 +verilator+seed+"$seed" \
  > "$build/run.log" 2>&1 || status=$?
cat "$build/run.log"

# Verdict
if [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS$' "$build/run.log"; then
  exit 1
fi
