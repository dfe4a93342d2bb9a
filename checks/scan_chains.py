#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys

CHAINS = 8


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# LIBERTY
# Output pins and their functions decide which cells pass a chain through and whether they invert.
def read_liberty(paths):
    cells = {}
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
    pin_pattern = re.compile(r'^\s*pin\s*\(\s*"?([\w$\[\]]+)"?\s*\)')
    direction_pattern = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
    function_pattern = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
    for path in paths:
        cell = None
        pin = None
        with open_text(path) as text:
            for line in text:
                match = cell_pattern.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), {"inputs": set(), "outputs": {}})
                    pin = None
                    continue
                match = pin_pattern.match(line)
                if match and cell is not None:
                    pin = match.group(1)
                    continue
                match = direction_pattern.match(line)
                if match and cell is not None and pin is not None:
                    if match.group(1) == "output":
                        cell["outputs"].setdefault(pin, "")
                    elif match.group(1) == "input":
                        cell["inputs"].add(pin)
                    continue
                match = function_pattern.match(line)
                if match and cell is not None and pin in cell["outputs"]:
                    cell["outputs"][pin] = match.group(1).replace(" ", "")
    if not cells:
        fail("no cells read from the Liberty files")
    return cells


def repeater_kind(cell):
    if len(cell["inputs"]) != 1 or len(cell["outputs"]) != 1:
        return None
    source = next(iter(cell["inputs"]))
    function = next(iter(cell["outputs"].values())).strip("()")
    if function == source:
        return "buffer"
    if function in (f"!{source}", f"{source}'"):
        return "inverter"
    return None


# NETLIST
def read_netlist(path):
    with open_text(path) as text:
        source = text.read()
    instance_pattern = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$', re.M | re.S)
    connection_pattern = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)')
    instances = {}
    for match in instance_pattern.finditer(source):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in connection_pattern.findall(body)}
        instances[name.strip()] = (master, pins)
    if not instances:
        fail(f"no instances read from {path}")
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--stitch-log", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.stitch_log):
        if not os.path.exists(path):
            fail(f"no file {path}")
    cells = read_liberty(arguments.liberty)
    instances = read_netlist(arguments.netlist)

    # DRIVERS
    driver = {}
    scan_flops = set()
    for name, (master, pins) in instances.items():
        if master not in cells:
            continue
        if master.startswith("SDFH"):
            scan_flops.add(name)
        for pin, net in pins.items():
            if pin in cells[master]["outputs"] and net:
                if net in driver:
                    fail(f"net {net} has two drivers")
                driver[net] = (name, pin)

    # CHAIN TRACE
    # Each chain is walked back from its scan output to its scan input. Only buffers, inverters and
    # scan flops may lie on the way, and each inversion is counted.
    chains = {}
    on_chain = {}
    for index in range(CHAINS):
        net = f"scan_out[{index}]"
        flops = []
        inversions = 0
        while net != f"scan_in[{index}]":
            if net not in driver:
                fail(f"chain {index}: net {net} has no standard-cell driver and is not scan_in[{index}]")
            name, pin = driver[net]
            master, pins = instances[name]
            if name in scan_flops:
                if pin != "QN":
                    fail(f"chain {index}: {name} drives the chain from {pin}")
                if name in on_chain:
                    fail(f"{name} is on chains {on_chain[name]} and {index}")
                on_chain[name] = index
                flops.append(name)
                inversions += 1
                net = pins.get("SI", "")
                continue
            kind = repeater_kind(cells[master])
            if kind is None:
                fail(f"chain {index}: {name} ({master}) lies between two scan flops")
            if kind == "inverter":
                inversions += 1
            net = pins[next(iter(cells[master]["inputs"]))]
        chains[index] = (len(flops), inversions % 2)

    if len(on_chain) != len(scan_flops):
        fail(f"{len(scan_flops) - len(on_chain)} of {len(scan_flops)} scan flops are on no chain")

    # STITCH RECORD
    stitched = {}
    with open(arguments.stitch_log) as log:
        for line in log:
            match = re.match(r"scan chain (\d+): (\d+) flops", line)
            if match:
                stitched[int(match.group(1))] = int(match.group(2))
    if sorted(stitched) != list(range(CHAINS)):
        fail(f"the stitch log {arguments.stitch_log} lists chains {sorted(stitched)}, not 0 to {CHAINS - 1}")
    for index, (length, _) in chains.items():
        if length != stitched[index]:
            fail(f"chain {index} has {length} flops in the netlist, but {stitched[index]} were stitched")

    # SIMULATION ARGUMENTS
    with open(arguments.out, "w") as out:
        for index, (length, invert) in chains.items():
            out.write(f"+length{index}={length} +invert{index}={invert}\n")
    print(f"{'chain':>5} {'flops':>6} {'inverts':>8}")
    for index, (length, invert) in chains.items():
        print(f"{index:>5} {length:>6} {'yes' if invert else 'no':>8}")
    print(f"{len(on_chain)} scan flops on {CHAINS} chains")


if __name__ == "__main__":
    main()
