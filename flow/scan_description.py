#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from scan_chains import CHAINS, fail, read_liberty, read_netlist, repeater_kind  # noqa: E402

CLOCK_PORTS = ("core_clk", "mem_clk", "cfg_clk")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    instances = read_netlist(arguments.netlist)
    driver = {}
    for name, (master, pins) in instances.items():
        if master not in cells:
            continue
        for pin, net in pins.items():
            if pin in cells[master]["outputs"] and net:
                driver[net] = name

    # CLOCK DOMAIN
    # A flop's clock is traced back through the tree and its clock mux to the functional clock
    # ports. scan_clk and scan_mode reach every mux and are not counted.
    domains = {}

    def clock_ports(net):
        if net in domains:
            return domains[net]
        domains[net] = set()
        if net in CLOCK_PORTS:
            domains[net] = {net}
        elif net in driver:
            master, pins = instances[driver[net]]
            found = set()
            for pin in cells[master]["inputs"]:
                if pins.get(pin):
                    found |= clock_ports(pins[pin])
            domains[net] = found
        return domains[net]

    sys.setrecursionlimit(100000)

    # CHAIN ORDER
    # Each chain is walked back from scan_out through buffers, inverters and the QN of each scan
    # flop to scan_in, and then listed from scan_in.
    chains = []
    for index in range(CHAINS):
        net = f"scan_out[{index}]"
        flops = []
        inversions = 0
        while net != f"scan_in[{index}]":
            if net not in driver:
                fail(f"chain {index}: net {net} has no driver and is not scan_in[{index}]")
            name = driver[net]
            master, pins = instances[name]
            if master.startswith("SDFH"):
                flops.append(name)
                inversions += 1
                net = pins.get("SI", "")
                continue
            kind = repeater_kind(cells[master])
            if kind is None:
                fail(f"chain {index}: {name} ({master}) lies between two scan flops")
            inversions += kind == "inverter"
            net = pins[next(iter(cells[master]["inputs"]))]
        flops.reverse()
        clocks = set()
        for flop in flops:
            clocks |= clock_ports(instances[flop][1].get("CLK", ""))
        if len(clocks) != 1:
            fail(f"chain {index}: flops on clocks {sorted(clocks)}")
        chains.append((index, clocks.pop(), flops, inversions % 2))

    # DESCRIPTION
    with open(arguments.out, "w") as out:
        out.write(f"# scan chains of {os.path.basename(arguments.netlist)}\n")
        out.write("# shift with scan_mode = 1 and scan_en = 1; every domain takes scan_clk through its clock mux\n")
        out.write("# chain  scan_in  scan_out  domain  length  inverted at scan_out\n")
        for index, clock, flops, inverted in chains:
            out.write(f"chain {index} scan_in[{index}] scan_out[{index}] {clock} {len(flops)} "
                      f"{'yes' if inverted else 'no'}\n")
        for index, clock, flops, inverted in chains:
            out.write(f"\n# chain {index}, from scan_in[{index}] (position 1) to scan_out[{index}]\n")
            for position, flop in enumerate(flops, 1):
                name = flop.lstrip("\\")
                out.write(f"{index} {position} {name}\n")
    for index, clock, flops, inverted in chains:
        print(f"chain {index}: {len(flops)} flops on {clock}, {'inverted' if inverted else 'not inverted'}")


if __name__ == "__main__":
    main()
