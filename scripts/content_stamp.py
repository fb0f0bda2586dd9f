#!/usr/bin/env python3
# ==========================================================================
# content_stamp.py : stamp file that changes only with its inputs' content
# ==========================================================================
"""Writes a SHA-256 digest of the named files into STAMP, and touches STAMP
only when the digest differs from the one it holds. Make rules depend on
the stamp instead of the files, so a fresh checkout with new file dates
does not redo a stage whose inputs are unchanged."""

import hashlib
import sys
from pathlib import Path


def digest(paths):
    summary = hashlib.sha256()
    for name in paths:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"content_stamp: missing input {name}")
        summary.update(name.encode())
        summary.update(b"\0")
        summary.update(path.read_bytes())
        summary.update(b"\0")
    return summary.hexdigest()


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: content_stamp.py STAMP FILE...")
    stamp = Path(sys.argv[1])
    value = digest(sys.argv[2:]) + "\n"
    if stamp.is_file() and stamp.read_text() == value:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value)


if __name__ == "__main__":
    main()
