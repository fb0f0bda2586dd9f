#!/usr/bin/env python3
# ==========================================================================
# sched_proof.py : the scheduler against changed copies of itself
# ==========================================================================
#
# Reads rtl/amc_pkg.sv, rtl/amc_sched.sv and tests/formal/amc_sched_miter.sv.
# Writes build/formal/CASE/ for each case: amc_sched_alt.sv (the changed
# copy), miter.ys, miter.aig and the logs of the two tools.
#
# Why: a mutant that survives the bench is answered by a test, or, where
# no legal use of the ports tells it apart, by a proof. Each case below
# changes the scheduler's text in one place and asks whether every output
# of the changed copy equals the original's in every cycle, for every
# input sequence, once the reset has acted in the first cycle (ports and
# registers document, section 7). The miter forces that reset, so the
# registers' start values do not matter: they start at zero. A value
# that the RTL leaves undefined (x, as in an array read out of range) is
# free in every cycle, so a proof of equal outputs holds whatever it is.
#
# Each case states the outcome it expects. A proof that the copies are
# equal and a counterexample are the only outcomes; anything else (a tool
# error, a time-out, an undecided proof) fails the case. The control cases
# expect a counterexample, so the miter is seen to fail where it must.
#
# Usage: sched_proof.py [--only CASE] [--expect equal|differ]
# --expect overrides the expected outcome of the cases that run, to see
# the script fail on a wrong claim. Exit status 1 when any case fails.

import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
RTL = ROOT / "rtl"
MITER = ROOT / "tests" / "formal" / "amc_sched_miter.sv"
BUILD = ROOT / "build" / "formal"

YOSYS_SECONDS = 300
ABC_SECONDS = 600

# --------------------------------------------------------------------------
# Text changes
# --------------------------------------------------------------------------
# Each change is a list of (old, new) pairs; each old text must occur
# exactly once in rtl/amc_sched.sv, so a change of the RTL that moves the
# text stops the script instead of proving something else.

# dfi_cs_n loads in every cycle, not only on a command and the cycle
# after it (sign-off mutant 99 of run whole4)
CS_N_LOAD_ALWAYS = [
    ("        dfi_cs_n    <= enc_cs_n;\n", ""),
    ("      cmd_out_q   <= cmd_now;\n",
     "      dfi_cs_n    <= enc_cs_n;\n      cmd_out_q   <= cmd_now;\n"),
]

# All six DFI command registers load in every cycle
CS_LOAD_ALWAYS = [
    ("      if (cmd_now || cmd_out_q) begin\n",
     "      if (1'b1) begin\n"),
]

# The DFI command registers load only on a command: the bus keeps the
# last command instead of returning to deselect (control: must differ)
CS_LOAD_CMD_ONLY = [
    ("      if (cmd_now || cmd_out_q) begin\n",
     "      if (cmd_now) begin\n"),
]

# The tWTR load value loads while the settings settle is over instead of
# during it (sign-off mutant 107 of run whole4; control: must differ,
# since the ready flag wtr_le1_q then keeps the value from before)
WTR_LOAD_INVERTED = [
    ("      ld_wtr_q   <= '0;\n", ""),
    ("      ld_wtr_q  <= {1'b0, t_cwl} + {2'b00, t_wtr};\n", ""),
    ("\n  // ------------------------------------------------------------------------\n"
     "  // State\n",
     "\n  always_ff @(posedge mclk or negedge rst_mn) begin\n"
     "    if (!rst_mn) begin\n"
     "      ld_wtr_q <= '0;\n"
     "    end else if (!cfg_en) begin\n"
     "      ld_wtr_q <= {1'b0, t_cwl} + {2'b00, t_wtr};\n"
     "    end\n"
     "  end\n"
     "\n  // ------------------------------------------------------------------------\n"
     "  // State\n"),
]

# name, change, reset forced in the first cycle, expected outcome
CASES = [
    ("cs_n_load_always", CS_N_LOAD_ALWAYS, True, "equal"),
    ("cs_load_always", CS_LOAD_ALWAYS, True, "equal"),
    ("cs_n_load_always_no_reset", CS_N_LOAD_ALWAYS, False, "differ"),
    ("cs_load_cmd_only", CS_LOAD_CMD_ONLY, True, "differ"),
    ("wtr_load_inverted", WTR_LOAD_INVERTED, True, "differ"),
]


# --------------------------------------------------------------------------
# Steps
# --------------------------------------------------------------------------
def check_miter_ports():
    """Every port of the scheduler is connected in both copies.

    A port that the miter leaves open is a free input of each copy on its
    own, so the copies would differ for that reason alone.
    """
    text = (RTL / "amc_sched.sv").read_text()
    start = text.index("module amc_sched\n")
    header = text[start:text.index(");", start)]
    ports = re.findall(r"^\s*(?:input|output)\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", header, re.M)
    if not ports:
        raise RuntimeError("no port of amc_sched found")
    miter = MITER.read_text()
    for port in ports:
        found = len(re.findall(r"\." + port + r"\s*\(", miter))
        if found != 2:
            raise RuntimeError(f"port {port} of amc_sched connected {found} times in the miter, 2 expected")


def write_changed_copy(change, path):
    """Apply the text change to amc_sched.sv and rename the module."""
    text = (RTL / "amc_sched.sv").read_text()
    for old, new in change:
        found = text.count(old)
        if found != 1:
            raise RuntimeError(f"text to change found {found} times in amc_sched.sv: {old!r}")
        text = text.replace(old, new)
    header = "module amc_sched\n"
    if text.count(header) != 1:
        raise RuntimeError("module header of amc_sched not found once")
    text = text.replace(header, "module amc_sched_alt\n")
    path.write_text(text)


def write_script(folder, force_reset):
    """Yosys script: elaborate the miter, lower it to an AIG."""
    files = [RTL / "amc_pkg.sv", RTL / "amc_sched.sv", folder / "amc_sched_alt.sv", MITER]
    lines = [
        "read_slang " + " ".join(str(f) for f in files)
        + f" --top amc_sched_miter -G FORCE_RESET={int(force_reset)}",
        "hierarchy -check -top amc_sched_miter",
        "chformal -lower",
        "flatten",
        "proc",
        # asynchronous resets act in the cycle where they are low
        "async2sync",
        "opt -fast",
        "techmap",
        "opt -fast",
        "dffunmap",
        "aigmap",
        "setundef -undriven -anyseq",
        "setundef -init -zero",
        "opt_clean",
        "select -assert-count 1 t:$assert",
        "select -assert-none t:$assume",
        "write_aiger -zinit " + str(folder / "miter.aig"),
    ]
    script = folder / "miter.ys"
    script.write_text("\n".join(lines) + "\n")
    return script


def run_tool(command, log, seconds):
    """Run one tool with a time bound; its output goes to the log."""
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=seconds, cwd=log.parent)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def outcome_of(log):
    """'equal', 'differ' or 'undecided' from the equivalence prover's log."""
    text = log.read_text().lower()
    if "networks are equivalent" in text:
        return "equal"
    if "networks are not equivalent" in text and "was asserted in frame" in text:
        return "differ"
    return "undecided"


def run_case(name, change, force_reset, expect):
    """One case: changed copy, miter, proof; returns True when as expected."""
    folder = BUILD / name
    folder.mkdir(parents=True, exist_ok=True)
    write_changed_copy(change, folder / "amc_sched_alt.sv")
    script = write_script(folder, force_reset)

    yosys_log = folder / "yosys.log"
    status = run_tool(["yosys", "-q", "-l", str(yosys_log), "-s", str(script)],
                      folder / "yosys.out", YOSYS_SECONDS)
    if status != 0:
        print(f"PROOF {name}: elaboration failed or timed out, see {yosys_log}")
        return False

    abc_log = folder / "abc.log"
    command = ["yosys-abc", "-c", f"read_aiger {folder / 'miter.aig'}; print_stats; dprove"]
    status = run_tool(command, abc_log, ABC_SECONDS)
    got = "undecided" if status is None else outcome_of(abc_log)
    ok = (got == expect)
    verdict = "PASS" if ok else "FAIL"
    print(f"PROOF {name}: copies {got}, expected {expect}: {verdict} ({abc_log})")
    return ok


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--only", help="run this case alone")
    parser.add_argument("--expect", choices=["equal", "differ"],
                        help="override the expected outcome")
    args = parser.parse_args()

    cases = [c for c in CASES if args.only is None or c[0] == args.only]
    if not cases:
        print(f"no case named {args.only}")
        print("0 passed, 1 failed")
        return 1

    try:
        check_miter_ports()
    except (RuntimeError, ValueError, OSError) as error:
        print(f"PROOF miter: {error}")
        print(f"0 passed, {len(cases)} failed")
        return 1

    passed = 0
    failed = 0
    for name, change, force_reset, expect in cases:
        if args.expect is not None:
            expect = args.expect
        try:
            ok = run_case(name, change, force_reset, expect)
        except (RuntimeError, OSError) as error:
            print(f"PROOF {name}: {error}")
            ok = False
        if ok:
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
