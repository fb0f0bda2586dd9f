#!/usr/bin/env python3
# ==========================================================================
# scan_chains.py : chain list checks and flush result table
# ==========================================================================
"""Reads the chain list that the scan stitch stage writes (one header line
per chain, then its flops in shift order) and the layout netlist.

check: the list must hold the 8 chains of the specification's Design for
test section in port order (aclk 2, mclk 5, dclk 1), each header length
must equal its flop count, the chains of a domain must differ in length by
one flop at most, and the flops of the list must be exactly the scan flops
of the netlist, its spare flops left out but for those that an ECO put on
a chain. Writes the bench's +lengths plusarg to a file.

report: reads the bench's log and prints one line per chain with its
domain, and names the flop of each unknown bit after the capture.

Exits 1 on any failed check or unreadable input."""

import argparse
import re
import sys

EXPECTED_DOMAINS = ["aclk", "aclk", "mclk", "mclk", "mclk", "mclk", "mclk", "dclk"]

HEADER = re.compile(
    r"^chain (\d+) domain (\w+) in scan_in\[(\d+)\] out scan_out\[(\d+)\] length (\d+)$")

# Scan flop masters of the kit: sdf* and sedf*, the only flops left after
# the scan swap
SCAN_FLOP = re.compile(r"^\s*(sky130_fd_sc_hd__s(?:e)?df\w+)\s+(\\\S+|\S+)\s*\(")

# Spare cells of the layout (flow settings, SPARE_PREFIX): their flops
# have their scan pins tied off and stand on no chain, until an ECO puts
# one on a chain and writes it into the list
SPARE_PREFIX = "spare_"

CHAIN_LINE = re.compile(r"^CHAIN (\d+) length (\d+): (.*)$")
POSITION_LINE = re.compile(r"^UNKNOWN chain (\d+) flop (\d+)")


def fail(message):
    print(f"scan_chains: {message}")
    sys.exit(1)


# Chain list
def read_chains(path):
    chains = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.rstrip("\n")
            if text.startswith("#") or not text.strip():
                continue
            header = HEADER.match(text)
            if header:
                index, domain, port_in, port_out, length = header.groups()
                chains.append({"index": int(index), "domain": domain,
                               "in": int(port_in), "out": int(port_out),
                               "length": int(length), "flops": []})
                continue
            if not text.startswith("  ") or not chains:
                fail(f"{path}:{number}: unparsed line: {text}")
            chains[-1]["flops"].append(text.strip())
    return chains


def check_chains(chains):
    if len(chains) != len(EXPECTED_DOMAINS):
        fail(f"{len(chains)} chains, {len(EXPECTED_DOMAINS)} expected")
    for position, chain in enumerate(chains):
        index = chain["index"]
        if index != position or chain["in"] != index or chain["out"] != index:
            fail(f"chain {index} is not on scan_in[{position}] -> scan_out[{position}]")
        if chain["domain"] != EXPECTED_DOMAINS[position]:
            fail(f"chain {index} in domain {chain['domain']}, "
                 f"{EXPECTED_DOMAINS[position]} expected")
        if chain["length"] != len(chain["flops"]):
            fail(f"chain {index}: header length {chain['length']}, "
                 f"{len(chain['flops'])} flops listed")
    for domain in sorted(set(EXPECTED_DOMAINS)):
        lengths = [chain["length"] for chain in chains if chain["domain"] == domain]
        if max(lengths) - min(lengths) > 1:
            fail(f"{domain} chains not balanced: lengths {lengths}")


# Netlist
def netlist_scan_flops(path, listed):
    names = set()
    with open(path) as source:
        for line in source:
            match = SCAN_FLOP.match(line)
            if not match:
                continue
            name = match.group(2).lstrip("\\")
            if not name.startswith(SPARE_PREFIX) or name in listed:
                names.add(name)
    return names


def check_netlist(chains, path):
    listed = [flop for chain in chains for flop in chain["flops"]]
    if len(set(listed)) != len(listed):
        fail("a flop stands in more than one chain position")
    present = netlist_scan_flops(path, set(listed))
    missing = set(listed) - present
    unlisted = present - set(listed)
    if missing or unlisted:
        fail(f"{len(missing)} listed flops not in the netlist "
             f"(e.g. {sorted(missing)[:3]}), {len(unlisted)} netlist scan flops "
             f"not listed (e.g. {sorted(unlisted)[:3]})")
    return len(present)


def run_check(arguments):
    chains = read_chains(arguments.chains)
    check_chains(chains)
    total = check_netlist(chains, arguments.netlist)
    lengths = ",".join(str(chain["length"]) for chain in chains)
    with open(arguments.plusarg, "w") as target:
        target.write(f"+lengths={lengths}\n")
    print(f"chain list: {len(chains)} chains, {total} scan flops, all in the netlist")


# Result table
def run_report(arguments):
    chains = read_chains(arguments.chains)
    check_chains(chains)
    seen = 0
    with open(arguments.log) as source:
        for line in source:
            text = line.rstrip("\n")
            result = CHAIN_LINE.match(text)
            if result:
                chain = chains[int(result.group(1))]
                print(f"chain {chain['index']}  {chain['domain']}  "
                      f"length {result.group(2):>5}  {result.group(3)}")
                seen += 1
                continue
            position = POSITION_LINE.match(text)
            if position:
                chain = chains[int(position.group(1))]
                flop = int(position.group(2))
                name = chain["flops"][flop] if flop < len(chain["flops"]) else "?"
                print(f"{text}  ({name})")
    if seen != len(chains):
        fail(f"the log reports {seen} chains, {len(chains)} expected")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check")
    check.add_argument("chains")
    check.add_argument("--netlist", required=True)
    check.add_argument("--plusarg", required=True)
    report = commands.add_parser("report")
    report.add_argument("chains")
    report.add_argument("--log", required=True)
    arguments = parser.parse_args()
    if arguments.command == "check":
        run_check(arguments)
    else:
        run_report(arguments)


if __name__ == "__main__":
    main()
