#!/usr/bin/env python3
"""Copies a hand-off folder with one view broken: make_bad_views.py GOOD BAD CASE DOC."""

import os
import re
import shutil
import sys

good, bad, case, doc = sys.argv[1:5]
cell = "gemv_engine"
if not os.path.isfile(os.path.join(good, f"{cell}.lef")):
    sys.exit(f"make_bad_views: no hand-off views in {good}")

shutil.rmtree(bad, ignore_errors=True)
os.makedirs(bad)
for name in os.listdir(good):
    os.symlink(os.path.abspath(os.path.join(good, name)), os.path.join(bad, name))
os.symlink(os.path.abspath(doc), os.path.join(bad, "integration.rst"))


def replace(name, text):
    path = os.path.join(bad, name)
    os.remove(path)
    with open(path, "w") as file:
        file.write(text)


def read(name):
    with open(os.path.join(good, name)) as file:
        return file.read()


if case == "dropped_lef_pin":
    text, count = re.subn(r"  PIN r_valid\n.*?  END r_valid\n", "", read(f"{cell}.lef"), flags=re.S)
    if count != 1:
        sys.exit("make_bad_views: no pin r_valid in the LEF")
    replace(f"{cell}.lef", text)

elif case == "liberty_without_clock":
    text, count = re.subn(r'(pin\("axi_clk"\) \{\n\s*direction : input;\n)\s*clock : true;\n', r"\1",
                          read(f"{cell}_SS.lib"))
    if count != 1:
        sys.exit("make_bad_views: no clock pin axi_clk in the SS view")
    replace(f"{cell}_SS.lib", text)

# The trap that a session with several corners loaded sets: the fast view gets the slow delays
elif case == "slow_fast_view":
    replace(f"{cell}_FF.lib", read(f"{cell}_SS.lib"))

elif case == "no_pin_order":
    os.remove(os.path.join(bad, f"{cell}.pins"))

# Integration notes whose port figures no longer match the views: the first figure of w_valid is 0.1 ps lower
elif case == "stale_port_figures":
    with open(doc) as file:
        text = file.read()
    text, count = re.subn(r"^(\s+``w_valid``\s+)(\d+\.\d)", lambda match: f"{match.group(1)}{float(match.group(2)) - 0.1:.1f}",
                          text, count=1, flags=re.M)
    if count != 1:
        sys.exit("make_bad_views: no figures of w_valid in the notes")
    replace("integration.rst", text)

else:
    sys.exit(f"make_bad_views: unknown case {case}")
