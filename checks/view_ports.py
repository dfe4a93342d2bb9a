#!/usr/bin/env python3
import argparse
import re
import sys

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


# NETLIST
# The ports of the top module, each as {name: (direction, [bits])}, from the declarations that
# follow the module line.
def netlist_ports(path, top):
    with open(path) as netlist:
        text = netlist.read()
    match = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not match:
        fail(f"{path}: no module {top}")
    header = [name.strip() for name in match.group(1).split(",") if name.strip()]
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", re.M)
    for direction, high, low, names in declaration.findall(match.group(2)):
        for name in names.split(","):
            name = name.strip()
            if high:
                bits = list(range(min(int(high), int(low)), max(int(high), int(low)) + 1))
            else:
                bits = None
            ports[name] = (direction, bits)
    missing = set(header) - set(ports)
    if missing:
        fail(f"{path}: ports without a declaration: {sorted(missing)[:5]}")
    return ports


# LEF
def lef_pins(path, top):
    pins = {}
    with open(path) as lef:
        text = lef.read()
    match = re.search(r"^MACRO\s+" + re.escape(top) + r"\b(.*?)^END\s+" + re.escape(top), text, re.M | re.S)
    if not match:
        fail(f"{path}: no macro {top}")
    for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", match.group(1), re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        pins[name] = (direction.group(1).lower() if direction else "none", use.group(1) if use else "SIGNAL")
    if not pins:
        fail(f"{path}: no pins in {top}")
    return pins


# LIBERTY
def liberty_pins(path, top):
    with open(path) as liberty:
        text = liberty.read()
    start = re.search(r'\bcell\s*\(\s*"?' + re.escape(top) + r'"?\s*\)\s*\{', text)
    if not start:
        fail(f"{path}: no cell {top}")
    pins = {}
    supplies = set(re.findall(r'\bpg_pin\s*\(\s*"?(\w+)"?\s*\)', text[start.end():]))
    for match in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text[start.end():]):
        pins[match.group(1)] = match.group(2)
    if not pins:
        fail(f"{path}: no pins in {top}")
    return pins, supplies


def bits_of(ports):
    bits = {}
    for name, (direction, indices) in ports.items():
        if indices is None:
            bits[name] = direction
        else:
            for index in indices:
                bits[f"{name}[{index}]"] = direction
    return bits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--wrapper", required=True)
    arguments = parser.parse_args()

    failures = []
    ports = netlist_ports(arguments.netlist, arguments.top)
    bits = bits_of(ports)
    print(f"{arguments.netlist}: {len(ports)} ports, {len(bits)} bits")

    # NETLIST AGAINST LEF
    lef = lef_pins(arguments.lef, arguments.top)
    signals = {name: direction for name, (direction, use) in lef.items() if use not in ("POWER", "GROUND")}
    print(f"{arguments.lef}: {len(signals)} signal pins, supplies {sorted(set(lef) - set(signals))}")
    for name in sorted(set(bits) - set(signals)):
        failures.append(f"port {name} of the netlist has no pin in the LEF")
    for name in sorted(set(signals) - set(bits)):
        failures.append(f"LEF pin {name} is no port of the netlist")
    for name in sorted(set(bits) & set(signals)):
        if bits[name] != signals[name]:
            failures.append(f"{name} is {bits[name]} in the netlist and {signals[name]} in the LEF")
    for supply, use in SUPPLIES.items():
        if supply not in lef or lef[supply][1] != use:
            failures.append(f"the LEF has no {use.lower()} pin {supply}")

    # NETLIST AGAINST LIBERTY
    for path in arguments.liberty:
        pins, supplies = liberty_pins(path, arguments.top)
        print(f"{path}: {len(pins)} pins, supplies {sorted(supplies)}")
        for name in sorted(set(bits) - set(pins)):
            failures.append(f"port {name} of the netlist has no pin in {path}")
        for name in sorted(set(pins) - set(bits)):
            failures.append(f"pin {name} of {path} is no port of the netlist")
        for name in sorted(set(bits) & set(pins)):
            if bits[name] != pins[name]:
                failures.append(f"{name} is {bits[name]} in the netlist and {pins[name]} in {path}")
        for supply in SUPPLIES:
            if supply not in supplies:
                failures.append(f"{path} has no supply pin {supply}")

    # WRAPPER
    # A top that holds the block and nothing else, with each port of the block on a port of its own.
    with open(arguments.wrapper, "w") as wrapper:
        wrapper.write(f"module {arguments.top}_top ({', '.join(ports)});\n")
        for name, (direction, indices) in ports.items():
            width = f"[{indices[-1]}:{indices[0]}] " if indices else ""
            wrapper.write(f"  {direction} {width}{name};\n")
        connections = ",\n    ".join(f".{name}({name})" for name in ports)
        wrapper.write(f"  {arguments.top} u_block (\n    {connections});\nendmodule\n")

    for failure in failures[:20]:
        print(f"FAIL: {failure}")
    if len(failures) > 20:
        print(f"FAIL: {len(failures) - 20} more mismatches")
    if failures:
        sys.exit(1)
    print(f"PASS: every port of the netlist has a pin of the same direction in the LEF and the Liberty views")


if __name__ == "__main__":
    main()
