#!/usr/bin/env bash
# ==========================================================================
# run_rb.sh : build and run the readback and register bench
# ==========================================================================
# Reads the RTL in rtl/ and tests/unit/amc_rb_tb.sv. Writes the simulator
# build and bench.log to build/rb/ (or BUILD_DIR). Exits 0 only when the
# bench prints BENCH PASS. SEED selects the random seed (default 1).

set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
out="${BUILD_DIR:-${root}/build/rb}"
seed="${SEED:-1}"

sources=(
  "${root}/rtl/amc_pkg.sv"
  "${root}/rtl/amc_sync.sv"
  "${root}/rtl/amc_readback.sv"
  "${root}/rtl/amc_regport.sv"
  "${root}/rtl/amc_regs.sv"
  "${root}/tests/unit/amc_rb_tb.sv"
)

mkdir -p "${out}"

# Build
verilator --binary --timing -j 4 \
  --timescale 1ns/1ps \
  --top-module amc_rb_tb \
  --Mdir "${out}/obj" \
  -o amc_rb_tb \
  "${sources[@]}" > "${out}/build.log"

# Run
"${out}/obj/amc_rb_tb" "+verilator+seed+${seed}" | tee "${out}/bench.log"

# Verdict
if ! grep -q '^BENCH PASS' "${out}/bench.log"; then
  echo "run_rb.sh: no BENCH PASS line" >&2
  exit 1
fi
