#!/usr/bin/env python3
# ==========================================================================
# strip_scan_outputs.py : netlist copy without the scan output port
# ==========================================================================
"""Reads a flat netlist of the layout and writes a copy in which the
scan_out port is no longer a port: its drivers are left unloaded. The
equivalence check compares functional mode only, where the RTL ties
scan_out low and the netlist carries the chains' last flops, so the port is
taken off both sides."""

import re
import sys


def strip(text, port):
    declaration = re.compile(r"^\s*output\s+\[\d+:\d+\]\s+" + port + r"\s*;\s*$", re.M)
    if not declaration.search(text):
        sys.exit(f"strip_scan_outputs: no output declaration of {port}")
    text = declaration.sub("", text, count=1)
    header = re.compile(r"(module\s+\w+\s*\()(.*?)(\);)", re.S)
    match = header.search(text)
    ports = [name.strip() for name in match.group(2).split(",")]
    if port not in ports:
        sys.exit(f"strip_scan_outputs: {port} is not in the port list")
    ports.remove(port)
    text = text[:match.start(2)] + ",\n    ".join(ports) + text[match.end(2):]
    text, count = re.subn(r"\.(\w+)\(" + port + r"\[(\d+)\]\)", r".\1()", text)
    if count == 0:
        sys.exit(f"strip_scan_outputs: nothing drives {port}")
    return text


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: strip_scan_outputs.py NETLIST OUT")
    with open(sys.argv[1]) as source:
        text = source.read()
    with open(sys.argv[2], "w") as target:
        target.write(strip(text, "scan_out"))


if __name__ == "__main__":
    main()
