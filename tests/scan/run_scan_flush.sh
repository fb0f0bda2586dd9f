#!/usr/bin/env bash
# ==========================================================================
# run_scan_flush.sh : chain-flush test of the layout netlist
# ==========================================================================
#
# Reads the layout netlist (SCAN_NETLIST, build/pnr/final.v by default),
# the chain list build/pnr/scan_chains.txt (SCAN_CHAINS), the kit's cell
# models, the macro models of tb/models and tests/scan/amc_scan_flush_tb.sv.
# Writes into build/scan/ (SCAN_DIR): files.f, lengths.f, flush.log and
# result.txt. The simulator command comes from SCAN_SIM, which the make
# include sets (make scan-flush): four states, cells without timing.
# SCAN_PLUSARGS adds plusargs of the bench, such as +no_table_clear.
# Exits 0 only when the chain list matches the netlist, the simulator ends
# with status 0 and the log's verdict is BENCH PASS. A missing input, a
# failed build, a crash or a time-out is a failure.

set -euo pipefail

# Paths
root="$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)"
netlist="${SCAN_NETLIST:-$root/build/pnr/final.v}"
chains="${SCAN_CHAINS:-$root/build/pnr/scan_chains.txt}"
out="${SCAN_DIR:-$root/build/scan}"
models="${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"

# The simulator may take 10 minutes at most; a run takes seconds
limit_s=600

# Inputs
if [ -z "${SCAN_SIM:-}" ]; then
  echo "SCAN_SIM is not set: run through make scan-flush"
  echo "BENCH FAIL"
  exit 1
fi
for input in "$netlist" "$chains" "$models/primitives.v" "$models/sky130_fd_sc_hd.v"; do
  if [ ! -f "$input" ]; then
    echo "missing input: $input"
    echo "BENCH FAIL"
    exit 1
  fi
done
mkdir -p "$out"
echo "netlist: $netlist"

# Chain list against the netlist
if ! python3 "$root/tests/scan/scan_chains.py" check "$chains" \
    --netlist "$netlist" --plusarg "$out/lengths.f"; then
  echo "BENCH FAIL"
  exit 1
fi

# Sources, cell models first
cat > "$out/files.f" <<EOF
$models/primitives.v
$models/sky130_fd_sc_hd.v
$root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv
$root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv
$netlist
$root/tests/scan/amc_scan_flush_tb.sv
EOF

# Run
read -r -a simulator <<< "$SCAN_SIM"
read -r -a plusargs <<< "${SCAN_PLUSARGS:-}"
start=$(date +%s.%N)
status=0
timeout "$limit_s" "${simulator[@]}" -f "$out/files.f" -f "$out/lengths.f" +sram_zero "${plusargs[@]}" \
  > "$out/flush.log" 2>&1 || status=$?
end=$(date +%s.%N)
seconds=$(echo "$end - $start" | bc)

# Result per chain, with the flops of unknown bits named
report=0
python3 "$root/tests/scan/scan_chains.py" report "$chains" --log "$out/flush.log" \
  > "$out/result.txt" || report=$?
cat "$out/result.txt"
grep -E '^(MISMATCH|WATCHDOG|ERROR|FIGURE)' "$out/flush.log" || true
printf "FIGURE run time %.1f s, simulator status %d\n" "$seconds" "$status"

# Verdict: status 0, all chains reported, a last verdict of BENCH PASS
# and no BENCH FAIL
last="$(grep -E '^BENCH (PASS|FAIL)$' "$out/flush.log" | tail -1 || true)"
if [ "$status" -eq 124 ]; then
  echo "simulator timed out after $limit_s s"
fi
if [ "$status" -ne 0 ] || [ "$report" -ne 0 ] || [ "$last" != "BENCH PASS" ] \
    || grep -q '^BENCH FAIL$' "$out/flush.log"; then
  grep -E 'error|Error' "$out/flush.log" | head -10 || true
  echo "BENCH FAIL"
  exit 1
fi
echo "BENCH PASS"
