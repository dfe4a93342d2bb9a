#!/usr/bin/env python3
import argparse
import hashlib
import re
from collections import defaultdict

MODES = ("func", "shift")
LIMIT = 0.10


def read_table(path):
    buffers = {}
    paths = {}
    domains = {}
    cells = None
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "buffer":
                name, master, area, loads = fields[1:5]
                buffers[name] = (master, float(area), [load for load in loads.split(",") if load])
            elif fields[0] == "path":
                load, slack, start, start_clock, end_clock, endpoint = fields[1:7]
                paths[load] = (float(slack), start, start_clock, end_clock, endpoint)
            elif fields[0] == "domain":
                domains.setdefault(fields[1], set()).add(fields[2])
            elif fields[0] == "cells":
                cells = (int(fields[1]), float(fields[2]))
    if cells is None or not buffers:
        raise SystemExit(f"{path}: no cell or buffer lines")
    return buffers, paths, domains, cells


# GROUPS
# Bits and the synthesis suffixes of a register are folded, so a group is one register or one
# port bus, and an unnamed gate stands for the register it feeds.
def register_of(pin):
    name = pin.rsplit("/", 1)[0] if "/" in pin else pin
    name = re.sub(r"\$_.*$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def pin_kind(endpoint):
    if "/" not in endpoint:
        return "port"
    pin = endpoint.rsplit("/", 1)[1]
    if pin == "SI":
        return "scan in"
    if pin in ("D",):
        return "data"
    return "macro"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--func", required=True)
    parser.add_argument("--shift", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--groups", type=int, default=12)
    arguments = parser.parse_args()

    tables = {"func": read_table(arguments.func), "shift": read_table(arguments.shift)}
    buffers, func_paths, domains, (cell_count, cell_area) = tables["func"]
    if set(buffers) != set(tables["shift"][0]):
        raise SystemExit("the two modes found different hold buffers")

    # BUFFERS BY CELL
    by_master = defaultdict(lambda: [0, 0.0])
    for master, area, _ in buffers.values():
        by_master[master][0] += 1
        by_master[master][1] += area
    hold_area = sum(area for _, area, _ in buffers.values())
    share = hold_area / cell_area

    # BINDING MODE
    # Each buffer is charged to the mode, clock and path group where the worst hold path through
    # its loads has the least slack now. A shift path keeps the functional clock of its endpoint.
    by_place = defaultdict(lambda: [0, 0.0])
    by_group = defaultdict(lambda: [0, 0.0, None])
    unclaimed = [0, 0.0]
    for name, (master, area, loads) in buffers.items():
        worst = None
        for mode in MODES:
            paths = tables[mode][1]
            for load in loads:
                if load in paths and (worst is None or paths[load][0] < worst[0]):
                    worst = (paths[load][0], mode, load, paths[load])
        if worst is None:
            unclaimed[0] += 1
            unclaimed[1] += area
            continue
        slack, mode, load, (_, start, start_clock, end_clock, endpoint) = worst
        if load in func_paths:
            domain = func_paths[load][3]
        else:
            domain = ",".join(sorted(domains.get(endpoint.rsplit("/", 1)[0], {"none"})))
        key = (mode, domain if mode == "func" else f"{end_clock} in {domain}")
        by_place[key][0] += 1
        by_place[key][1] += area
        group = (mode, register_of(start), register_of(endpoint), pin_kind(endpoint))
        entry = by_group[group]
        entry[0] += 1
        entry[1] += area
        entry[2] = slack if entry[2] is None else min(entry[2], slack)

    # RECORD
    def table(header, rows):
        widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
        border = "  ".join("=" * width for width in widths)
        lines = [border, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), border]
        lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
        lines.append(border)
        return "\n".join(lines)

    title = "Hold buffers at the fast corner"
    print(title)
    print("=" * len(title))
    print()
    digest = hashlib.sha256()
    with open(arguments.layout, "rb") as layout:
        for block in iter(lambda: layout.read(1 << 20), b""):
            digest.update(block)
    print("``make hold-report`` writes this record with ``flow/hold_buffers.tcl`` and ``flow/hold_report.py``.")
    print(f"The layout is ``{arguments.layout}`` (sha256 ``{digest.hexdigest()[:12]}``), timed at FF with")
    print("extracted wires in the func and shift modes.")
    print()
    print("A hold buffer is an instance whose name starts with ``hold``, the prefix that hold repair gives")
    print("every buffer it inserts at the clock tree, global route and ECO stages. No other stage uses it.")
    print("The standard-cell area counts every cell with a signal pin, so taps, boundary cells, fillers and")
    print("decaps are left out, as in the own sign-off check.")
    print()
    print("Cells")
    print("-----")
    print()
    rows = [[master, count, f"{area:.1f}"] for master, (count, area) in sorted(by_master.items())]
    rows.append(["all", len(buffers), f"{hold_area:.1f}"])
    print(table(["Cell", "Count", "Area (um2)"], rows))
    print()
    verdict = "within" if share < LIMIT else "over"
    print(f"The hold buffers take {hold_area:.1f} um2 of {cell_area:.1f} um2 of standard-cell area in")
    print(f"{cell_count} cells, {100 * share:.2f}%, {verdict} the limit of {100 * LIMIT:.0f}%.")
    print()
    print("Clocks and modes")
    print("----------------")
    print()
    print("Each buffer is charged to the mode whose worst hold path through it has the least slack now,")
    print("and to the clock that captures that path. In shift mode every domain is clocked by scan_clk")
    print("through its clock mux, so the row names the functional domain of the endpoint as well.")
    print()
    rows = [[mode, clock, count, f"{area:.1f}", f"{100 * area / hold_area:.1f}"]
            for (mode, clock), (count, area) in sorted(by_place.items(), key=lambda item: -item[1][1])]
    if unclaimed[0]:
        rows.append(["none", "no hold path", unclaimed[0], f"{unclaimed[1]:.1f}", f"{100 * unclaimed[1] / hold_area:.1f}"])
    print(table(["Mode", "Clock", "Buffers", "Area (um2)", "Share (%)"], rows))
    print()
    print("Path groups")
    print("-----------")
    print()
    print(f"The {arguments.groups} groups of paths with the most hold buffer area. A group runs from one register")
    print("or port bus to another, with bit indices folded. Slack is the worst hold slack at FF in the")
    print("group now, with its buffers.")
    print()
    ranked = sorted(by_group.items(), key=lambda item: (-item[1][1], item[0]))[:arguments.groups]
    rows = [[mode, f"``{start}``", f"``{end}``", kind, count, f"{area:.1f}", f"{slack:.1f}"]
            for (mode, start, end, kind), (count, area, slack) in ranked]
    print(table(["Mode", "From", "To", "Endpoint", "Buffers", "Area (um2)", "Slack (ps)"], rows))


if __name__ == "__main__":
    main()
