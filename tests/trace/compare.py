#!/usr/bin/env python3
"""Compare the RTL's per-cycle port trace with the reference model's."""

import argparse
import sys

FIELDS = (
    "w_ready", "a_ready",
    "r_valid", "r_last", "r_data",
    "s_axi_awready", "s_axi_wready",
    "s_axi_bvalid", "s_axi_bresp",
    "s_axi_arready", "s_axi_rvalid",
    "s_axi_rresp", "s_axi_rdata",
    "scan_out",
)

# Data outputs are compared only while their valid is high in the model's trace.
QUALIFIER = {
    "r_last": "r_valid",
    "r_data": "r_valid",
    "s_axi_bresp": "s_axi_bvalid",
    "s_axi_rresp": "s_axi_rvalid",
    "s_axi_rdata": "s_axi_rvalid",
}

HEADER = "# cycle " + " ".join(FIELDS)


class TraceError(Exception):
    pass


def read_trace(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise TraceError("%s: %s" % (path, error.strerror))

    if not lines:
        raise TraceError("%s: empty file" % path)
    if lines[0].strip() != HEADER:
        raise TraceError("%s:1: header does not name the expected ports" % path)

    rows = []
    for number, line in enumerate(lines[1:], start=2):
        words = line.split()
        if len(words) != len(FIELDS) + 1:
            raise TraceError("%s:%d: %d fields, expected %d" % (path, number, len(words), len(FIELDS) + 1))
        try:
            cycle = int(words[0], 10)
            values = [int(word, 16) for word in words[1:]]
        except ValueError:
            raise TraceError("%s:%d: unparsed line: %s" % (path, number, line.strip()))
        if cycle != len(rows):
            raise TraceError("%s:%d: cycle %d out of sequence" % (path, number, cycle))
        rows.append(dict(zip(FIELDS, values)))
    return rows


def compare(expected, actual):
    differences = []
    for cycle, (want, got) in enumerate(zip(expected, actual)):
        for field in FIELDS:
            qualifier = QUALIFIER.get(field)
            if qualifier is not None and not want[qualifier]:
                continue
            if want[field] != got[field]:
                differences.append((cycle, field, want[field], got[field]))
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("expected", help="trace of the reference model")
    parser.add_argument("actual", help="trace of the RTL")
    parser.add_argument("--report", type=int, default=20, help="differences to list")
    arguments = parser.parse_args()

    try:
        expected = read_trace(arguments.expected)
        actual = read_trace(arguments.actual)
    except TraceError as error:
        print("compare: %s" % error)
        return 2

    if len(actual) != len(expected):
        print("compare: %s has %d cycles, %s has %d"
              % (arguments.actual, len(actual), arguments.expected, len(expected)))
        return 2

    differences = compare(expected, actual)
    if not differences:
        print("compare: %d cycles, %d ports, no difference" % (len(expected), len(FIELDS)))
        return 0

    cycles = sorted({cycle for cycle, _, _, _ in differences})
    print("compare: %d differences in %d of %d cycles, first at cycle %d"
          % (len(differences), len(cycles), len(expected), cycles[0]))
    print("%8s  %-14s %18s %18s" % ("cycle", "port", "model", "rtl"))
    for cycle, field, want, got in differences[:arguments.report]:
        print("%8d  %-14s %18x %18x" % (cycle, field, want, got))
    return 1


if __name__ == "__main__":
    sys.exit(main())
