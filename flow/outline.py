import argparse
import math
import re
import sys

SETTINGS = ("core_utilisation", "core_aspect", "site_width", "row_height", "core_margin",
            "core_sites", "core_rows")


def read_settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+([-0-9.]+)\s*(;#.*)?$", line)
            if match and match.group(1) in SETTINGS:
                values[match.group(1)] = float(match.group(2))
    missing = [name for name in SETTINGS if name not in values]
    if missing:
        sys.exit(f"{path}: no value for {' '.join(missing)}")
    return values


# Master sizes and classes from the LEF macros.
def read_masters(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"block": False}
                elif name and words[0] == "CLASS":
                    masters[name]["block"] = words[1] == "BLOCK"
                elif name and words[0] == "SIZE":
                    masters[name]["area"] = float(words[1]) * float(words[3])
                elif name and words[:2] == ["END", name]:
                    if "area" not in masters[name]:
                        sys.exit(f"{path}: {name} has no SIZE")
                    name = None
    return masters


# Instances of the flat netlist, by master.
def read_instances(path, masters):
    counts = {}
    modules = 0
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\($")
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                modules += 1
                continue
            match = instance.match(line)
            if not match:
                continue
            master = match.group(1)
            if master not in masters:
                sys.exit(f"{path}: instance {match.group(2)} of {master}, which no LEF defines")
            counts[master] = counts.get(master, 0) + 1
    if modules != 1:
        sys.exit(f"{path}: {modules} modules, a flat netlist has one")
    if not counts:
        sys.exit(f"{path}: no instances found")
    return counts


# The core holds the cells and macros at the starting utilisation. Rows are rounded up from the
# height at the aspect, and sites from the width that the area then needs.
def derive(area, settings):
    rows = math.ceil(math.sqrt(area / settings["core_aspect"]) / settings["row_height"] - 1e-9)
    sites = math.ceil(area / (rows * settings["row_height"]) / settings["site_width"] - 1e-9)
    return sites, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--cells", type=int, help="project the cell area to this many cells")
    parser.add_argument("--utilisation", type=float, help="starting utilisation, if not the setting's")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters = read_masters(args.lef)
    counts = read_instances(args.netlist, masters)

    cells = sum(count for master, count in counts.items() if not masters[master]["block"])
    macros = sum(count for master, count in counts.items() if masters[master]["block"])
    cell_area = sum(count * masters[master]["area"] for master, count in counts.items()
                    if not masters[master]["block"])
    macro_area = sum(count * masters[master]["area"] for master, count in counts.items()
                     if masters[master]["block"])
    print(f"netlist: {cells} cells, {cell_area:.0f} um2, {macros} macros, {macro_area:.0f} um2")

    site = settings["site_width"]
    row = settings["row_height"]
    frozen = settings["core_sites"] * site * settings["core_rows"] * row
    print(f"committed core: {int(settings['core_sites'])} sites x {int(settings['core_rows'])} rows, "
          f"utilisation {100 * (cell_area + macro_area) / frozen:.1f}%")

    # A projection keeps the netlist's mean cell area.
    if args.cells:
        cell_area *= args.cells / cells
        cells = args.cells
        print(f"projected: {cells} cells, {cell_area:.0f} um2")

    utilisation = args.utilisation or settings["core_utilisation"]
    sites, rows = derive((cell_area + macro_area) / utilisation, settings)
    width = sites * site
    height = rows * row
    margin = settings["core_margin"]
    print(f"utilisation {100 * utilisation:.1f}% at {settings['core_aspect']}:1: "
          f"core {sites} sites x {rows} rows, {width:.3f} x {height:.3f} um ({width * height:.0f} um2), "
          f"die {width + 2 * margin:.3f} x {height + 2 * margin:.3f} um, "
          f"starting utilisation {100 * (cell_area + macro_area) / (width * height):.2f}%")
    print(f"FLOW_CORE_SITES={sites} FLOW_CORE_ROWS={rows}")


if __name__ == "__main__":
    main()
