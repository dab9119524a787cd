#!/usr/bin/env python3
"""Scan chain description for the shift simulation"""

import argparse
import re
import sys

CHAINS = 16
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")


def read_chains(path):
    chains = {}
    names = set()
    with open(path) as report:
        header_seen = False
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if not header_seen:
                if fields != ["chain", "position", "instance", "clock", "inversions"]:
                    raise ValueError("%s:%d: unexpected header %r" % (path, number, line))
                header_seen = True
                continue
            if len(fields) != 5 or not all(fields):
                raise ValueError("%s:%d: unparsed line %r" % (path, number, line))
            chain, position, name, clock, inversions = fields
            try:
                chain, position, inversions = int(chain), int(position), int(inversions)
            except ValueError:
                raise ValueError("%s:%d: unparsed line %r" % (path, number, line))
            if name in names:
                raise ValueError("%s:%d: %s stands twice" % (path, number, name))
            names.add(name)
            chains.setdefault(chain, []).append((position, name, clock, inversions))
    if not header_seen:
        raise ValueError("%s has no header line" % path)
    return chains


def read_netlist(path):
    """Scan flops, and the driver of each net through flops' QN and single-input buffers and inverters"""
    flops = set()
    drivers = {}
    with open(path) as netlist:
        text = netlist.read()
    body = text[text.index(");") + 2:] if ");" in text else text
    for statement in body.split(";"):
        match = INSTANCE.match(statement)
        if not match:
            continue
        cell, name, pins = match.groups()
        name = name.lstrip("\\").rstrip()
        connections = {pin: net.strip() for pin, net in CONNECTION.findall(pins)}
        if cell.startswith("SDFH"):
            flops.add(name)
            if "QN" in connections and "SI" in connections:
                drivers[connections["QN"]] = ("flop", name, connections["SI"])
        elif re.match(r"(BUF|HB|INV|CKINV)", cell) and "Y" in connections and "A" in connections:
            kind = "inverter" if "INV" in cell else "buffer"
            drivers[connections["Y"]] = (kind, name, connections["A"])
    return flops, drivers


def trace_chain(drivers, chain, limit):
    """Flops of a chain from scan_in to scan_out, with the inversions from each QN to scan_out"""
    net = "scan_out[%d]" % chain
    flops = []
    inversions = 0
    while net != "scan_in[%d]" % chain:
        if net not in drivers or len(flops) > limit:
            return None, net
        kind, name, source = drivers[net]
        if kind == "flop":
            flops.append((name, inversions))
            inversions += 1
        elif kind == "inverter":
            inversions += 1
        net = source
    flops.reverse()
    return flops, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain report of the layout flow (TSV)")
    parser.add_argument("--netlist", required=True, help="netlist of the same layout")
    parser.add_argument("--plusargs", required=True, help="file to write the simulation's plusargs to")
    options = parser.parse_args()

    try:
        chains = read_chains(options.chains)
        flops, drivers = read_netlist(options.netlist)
    except (OSError, ValueError) as error:
        print("scan chains: FAIL %s" % error)
        return 1

    # Check the chains against each other and against the netlist
    problems = []
    if sorted(chains) != list(range(CHAINS)):
        problems.append("chains %s, expected 0 to %d" % (sorted(chains), CHAINS - 1))
    listed = set()
    plusargs = []
    for chain in sorted(chains):
        rows = sorted(chains[chain])
        length = len(rows)
        if [row[0] for row in rows] != list(range(1, length + 1)):
            problems.append("chain %d: positions are not 1 to %d" % (chain, length))
            continue
        clocks = sorted({row[2] for row in rows})
        listed.update(row[1] for row in rows)

        # Trace the chain in the netlist and hold it to the report
        traced, stop = trace_chain(drivers, chain, length + 8)
        if traced is None:
            problems.append("chain %d: the trace from scan_out stops at net %s" % (chain, stop))
        else:
            # Repair may add inverter pairs on the scan path, so only the parity of each count must agree
            expected = [(row[1], row[3] % 2) for row in rows]
            if [(name, count % 2) for name, count in traced] != expected:
                found = [(name, count % 2) for name, count in traced]
                first = next((index for index, pair in enumerate(zip(found, expected)) if pair[0] != pair[1]),
                             min(len(traced), len(expected)))
                problems.append("chain %d: the netlist has %d flops and differs from the report at position %d" % (
                    chain, len(traced), first + 1))

        # The first flop's own inversion from SI to QN adds to the count from its QN to scan_out
        invert = (rows[0][3] + 1) % 2
        plusargs.append("+length_%d=%d +invert_%d=%d" % (chain, length, chain, invert))
        print("scan chains: chain %2d  %4d flops  clock %s  scan_out %s scan_in" % (
            chain, length, ",".join(clocks), "inverts" if invert else "repeats"))
    missing = sorted(listed - flops)
    unlisted = sorted(flops - listed)
    if missing:
        problems.append("%d listed flops are not scan flops of the netlist, such as %s" % (len(missing), missing[0]))
    if unlisted:
        problems.append("%d scan flops of the netlist are on no chain, such as %s" % (len(unlisted), unlisted[0]))
    print("scan chains: %d flops listed, %d scan flops in the netlist" % (len(listed), len(flops)))
    if problems:
        for problem in problems:
            print("scan chains: FAIL %s" % problem)
        return 1

    with open(options.plusargs, "w") as output:
        output.write(" ".join(plusargs) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
