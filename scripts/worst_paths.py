# ==========================================================================
# worst_paths.py : worst path per group from a sign-off run
# ==========================================================================
# Reads the setup and hold path reports of a sign-off run's timing folder
# (OUT/timing/MODE/CORNER/setup.rpt and hold.rpt) and prints, for each mode,
# corner and check, the worst path of each path group: group, slack, start
# and end. Used for the excerpts in runs/; exits 1 when a report is missing
# or holds a path without a slack.
#
#   python3 scripts/worst_paths.py build/signoff/valerian_amc > worst_paths.txt

import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("ss_100C_1v60", "ff_n40C_1v95")
CHECKS = ("setup", "hold")


def read_paths(path):
    """Each path of a report as (group, slack, start, end)."""
    with open(path) as handle:
        text = handle.read()
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block)
        group = re.search(r"Path Group: (.+)", block)
        slack = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block)
        if not (end and group and slack):
            raise ValueError(f"{path}: a path without an endpoint, group or slack")
        paths.append((group.group(1).strip(), float(slack.group(1)), start, end.group(1)))
    return paths


def worst_by_group(paths):
    worst = {}
    for group, slack, start, end in paths:
        if group not in worst or slack < worst[group][0]:
            worst[group] = (slack, start, end)
    return worst


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: worst_paths.py SIGNOFF_OUT")
    timing = os.path.join(sys.argv[1], "timing")
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                path = os.path.join(timing, mode, corner, f"{check}.rpt")
                if not os.path.exists(path):
                    sys.exit(f"worst_paths: no report {path}")
                print(f"== {mode} {corner} {check}")
                worst = worst_by_group(read_paths(path))
                for group in sorted(worst):
                    slack, start, end = worst[group]
                    print(f"{group:<16} {slack:8.4f} ns  {start} -> {end}")
                print()


if __name__ == "__main__":
    main()
