#!/usr/bin/env bash
# ==========================================================================
# run_dp.sh : lint, read-check and simulate the channel data path
# ==========================================================================

# Reads:  rtl/ (data path, FIFOs, wrappers), tb/models/, tests/unit/amc_dp_tb.sv,
#         the SRAM and cell black boxes of the process kit ($PDK_ROOT).
# Writes: build/dp/ or BUILD_DIR (lint and synthesis logs, the simulator
#         build, sim.log).
# Why:    the units are checked alone before the channel is assembled.
# Exits 0 only when lint is clean, every module reads and synthesises,
# and the bench prints BENCH PASS.

set -euo pipefail

ROOT="$(cd "$(dirname "$0")/../.." && pwd)"
OUT="${BUILD_DIR:-${ROOT}/build/dp}"
KIT="${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref"
SEED="${SEED:-1}"
THREADS=4

mkdir -p "${OUT}"

# Sources
RTL=(
  "${ROOT}/rtl/amc_pkg.sv"
  "${ROOT}/rtl/amc_sync.sv"
  "${ROOT}/rtl/amc_rst_sync.sv"
  "${ROOT}/rtl/amc_cg.sv"
  "${ROOT}/rtl/amc_sram_512x32.sv"
  "${ROOT}/rtl/amc_sram_256x32.sv"
  "${ROOT}/rtl/amc_wfifo.sv"
  "${ROOT}/rtl/amc_evfifo.sv"
  "${ROOT}/rtl/amc_dfi.sv"
)
MODELS=(
  "${ROOT}/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"
  "${ROOT}/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"
  "${ROOT}/tb/models/sky130_fd_sc_hd__sdlclkp_4.sv"
)
BENCH="${ROOT}/tests/unit/amc_dp_tb.sv"
UNITS=(amc_sync amc_rst_sync amc_cg amc_sram_512x32 amc_sram_256x32 amc_wfifo amc_evfifo amc_dfi)

# Lint each unit with the models; the package's unused constants serve
# other units and are not flagged.
lint_units() {
  local unit
  for unit in "${UNITS[@]}"; do
    if ! verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module "${unit}" \
         "${RTL[@]}" "${MODELS[@]}" > "${OUT}/lint_${unit}.log" 2>&1; then
      echo "LINT FAIL ${unit} (see ${OUT}/lint_${unit}.log)"
      return 1
    fi
    echo "lint clean: ${unit}"
  done
}

# Read and synthesise each unit with the macros as black boxes
synth_units() {
  local unit
  local script
  for unit in "${UNITS[@]}"; do
    script="read_verilog -lib ${KIT}/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
    script+=" ${KIT}/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v;"
    script+=" read_verilog -lib ${KIT}/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v;"
    script+=" read_slang ${RTL[*]} --top ${unit};"
    script+=" hierarchy -check -top ${unit}; synth -top ${unit}; stat"
    if ! (cd "${OUT}" && TMPDIR=/tmp yosys -q -l "${OUT}/synth_${unit}.log" -p "${script}" > /dev/null 2>&1); then
      echo "SYNTH FAIL ${unit} (see ${OUT}/synth_${unit}.log)"
      return 1
    fi
    echo "reads and synthesises: ${unit}"
  done
}

# Build and run the bench
simulate() {
  rm -rf "${OUT}/obj_dir"
  verilator --binary --timing -j "${THREADS}" -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module amc_dp_tb -Mdir "${OUT}/obj_dir" \
    "${RTL[@]}" "${MODELS[@]}" "${BENCH}" > "${OUT}/build.log" 2>&1 || {
      echo "BUILD FAIL (see ${OUT}/build.log)"
      return 1
    }
  "${OUT}/obj_dir/Vamc_dp_tb" "+verilator+seed+${SEED}" +verilator+rand+reset+2 > "${OUT}/sim.log" 2>&1 || true
  grep -E "^(phase|words|write FIFO|ERROR|BENCH)" "${OUT}/sim.log" | head -40
  grep -qx "BENCH PASS" "${OUT}/sim.log" && ! grep -q "BENCH FAIL" "${OUT}/sim.log"
}

lint_units
synth_units
simulate
