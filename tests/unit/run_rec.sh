#!/usr/bin/env bash
# ==========================================================================
# run_rec.sh : build and run the record manager unit bench
# ==========================================================================
# Reads the RTL, the macro and gate models and tests/unit/amc_rec_tb.sv;
# writes the simulator build and log to build/rec/ (or BUILD_DIR). Exits 0
# only when the log holds BENCH PASS.

set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
out="${BUILD_DIR:-${root}/build/rec}"
seed="${1:-1}"

files=(
  rtl/amc_pkg.sv
  rtl/amc_sync.sv
  rtl/amc_cg.sv
  tb/models/sky130_fd_sc_hd__sdlclkp_4.sv
  rtl/amc_evfifo.sv
  rtl/amc_sram_256x32.sv
  tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv
  rtl/amc_ingress.sv
  rtl/amc_rec_chan.sv
  rtl/amc_rec_rd.sv
  rtl/amc_recmgr.sv
  tests/unit/amc_rec_tb.sv
)

# missing inputs
for file in "${files[@]}"; do
  if [[ ! -f "${root}/${file}" ]]; then
    echo "BENCH FAIL: missing ${file}"
    exit 1
  fi
done

# build
mkdir -p "${out}"
cd "${root}"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module amc_rec_tb --Mdir "${out}/obj" \
  "${files[@]}" > "${out}/build.log" 2>&1 || {
    tail -n 30 "${out}/build.log"
    echo "BENCH FAIL: build"
    exit 1
  }

# run
"${out}/obj/Vamc_rec_tb" "+verilator+seed+${seed}" | tee "${out}/run.log"
grep -q "^BENCH PASS" "${out}/run.log"
