#!/usr/bin/env python3
"""Common clock path and CRPR of the first path in a report_checks -format full_clock_expanded file."""
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: crpr_summary.py REPORT")
try:
    text = open(sys.argv[1]).read()
except OSError as error:
    sys.exit(f"CRPR FAIL {error}")

paths = re.split(r"\n(?=Startpoint:)", text)
paths = [path for path in paths if path.startswith("Startpoint:")]
if not paths:
    sys.exit(f"CRPR FAIL no path in {sys.argv[1]}")


def slack_of(path):
    match = re.search(r"^\s*(-?[\d.]+)\s+slack", path, re.M)
    return float(match.group(1)) if match else float("inf")


# The worst path between registers, which has a pessimism line
timed = [path for path in paths if "clock reconvergence pessimism" in path]
if not timed:
    sys.exit(f"CRPR FAIL no path between clocked registers in {sys.argv[1]}")
path = min(timed, key=slack_of)

start = re.search(r"^Startpoint: (\S+)", path, re.M).group(1)
end = re.search(r"^Endpoint: (\S+)", path, re.M).group(1)
kind = re.search(r"^Path Type: (\S+)", path, re.M)
slack = re.search(r"^\s*(-?[\d.]+)\s+slack", path, re.M)
crpr = re.search(r"^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism", path, re.M)
if not (kind and slack and crpr):
    sys.exit(f"CRPR FAIL the worst path in {sys.argv[1]} has no path type, slack or pessimism line")

# Clock pins of the launch and capture sections, each from its clock edge to the register
sections = re.split(r"^.*clock \S+ \((?:rise|fall) edge\)\s*$", path, flags=re.M)
if len(sections) < 3:
    sys.exit(f"CRPR FAIL the worst path in {sys.argv[1]} lacks a launch or capture clock section")


def arrivals(section):
    found = []
    for line in section.splitlines():
        match = re.match(r"^(.*?)\s([\d.-]+)\s+([\d.-]+) [\^v] (\S+)", line)
        if match:
            found.append((match.group(4), float(match.group(3))))
            if re.search(r"/(CLK|clk)\b", match.group(4)):
                break
    return found


launch = arrivals(sections[1])
capture = arrivals(sections[2])
common = None
for (launch_pin, launch_time), (capture_pin, _) in zip(launch, capture):
    if launch_pin != capture_pin:
        break
    common = (launch_pin, launch_time - launch[0][1])
if not launch or not capture:
    sys.exit(f"CRPR FAIL no clock pins read in {sys.argv[1]}")
if common is None:
    common = ("none", 0.0)
print(f"{kind.group(1)} slack {float(slack.group(1)):.1f} ps, {start} to {end}: "
      f"common clock path to {common[0]} ({common[1]:.1f} ps after the source), CRPR {float(crpr.group(1)):.1f} ps")
