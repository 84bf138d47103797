#!/usr/bin/env python3
# usage: scripts/eco1_slow_nets.py SIGNOFF_RUN NETLIST.v OUT.txt [MARGIN_NS]
# The nets on the setup paths that a sign-off run reports with less than MARGIN_NS (1.0) of slack, in any mode
# and corner, by the cell outputs that drive them in the final netlist. ECO 1's mapper keeps them out of its cuts
# like the nets wired on Via3 or above, since a patch load on them slows paths that have no slack to give. The
# reports hold the worst paths of each group only, so the list is a floor, not every slow net. A run without
# setup reports, a report that can't be read or a pin that the netlist lacks fails.
import glob
import os
import re
import sys

run, netlist, out = sys.argv[1:4]
margin = float(sys.argv[4]) if len(sys.argv) > 4 else 1.0
reports = sorted(glob.glob(os.path.join(run, "timing", "*", "*", "setup.rpt")))
if not reports:
    sys.exit("FAIL no setup reports under %s" % run)

pins = set()
paths = 0
for report in reports:
    text = open(report).read()
    for block in text.split("Startpoint:")[1:]:
        slack = re.search(r"([-\d.]+)\s+slack", block)
        if slack is None:
            sys.exit("FAIL a path in %s has no slack line" % report)
        if float(slack.group(1)) >= margin:
            continue
        paths += 1
        for match in re.finditer(r"\s(\S+)/(Y|X|Q)\s\(sg13g2_", block):
            pins.add((match.group(1), match.group(2)))

# output nets of those pins in the final netlist
text = open(netlist).read()
nets = set()
found = set()
for cell, name, body in re.findall(r"\n\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S):
    name = name.lstrip("\\")
    for pin in ("Y", "X", "Q"):
        if (name, pin) in pins:
            match = re.search(r"\.%s\(([^()]*?)\s*\)" % pin, body)
            if match:
                nets.add(match.group(1).strip().lstrip("\\"))
                found.add((name, pin))
missing = sorted(pins - found)
if missing:
    sys.exit("FAIL %d reported pins not in %s, such as %s/%s" % (len(missing), netlist, *missing[0]))
with open(out, "w") as handle:
    handle.write("# nets on setup paths with less than %.2f ns of slack in %s\n" % (margin, run))
    for net in sorted(nets):
        handle.write(net + "\n")
print("slow nets: %d paths under %.2f ns in %d reports, %d nets" % (paths, margin, len(reports), len(nets)))
