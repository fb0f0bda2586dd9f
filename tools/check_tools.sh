#!/usr/bin/env bash
# ==========================================================================
# check_tools.sh : the machine's tools that the build uses are present
# ==========================================================================
set -u
status=0
for tool in verilator signoff gatesyn laypnr poppy eqcheck yosys yosys-abc z3; do
    if ! command -v "$tool" > /dev/null; then
        echo "missing tool: $tool"
        status=1
    fi
done
exit $status
