#!/usr/bin/env python3
import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--obstruct", nargs="+", required=True, help="layers kept in the OBS section")
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    with open(arguments.source) as source:
        lines = source.read().splitlines()

    # OBSTRUCTIONS
    # The abstract blocks every layer in use over the whole block, implant layers included. Only
    # the named metal layers are kept, so the top can reach the supply pins on the top layer.
    output = []
    kept = set()
    inside = False
    layer = None
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            inside = True
            output.append(line)
            continue
        if inside and stripped == "END":
            inside = False
            output.append(line)
            continue
        if inside:
            match = re.match(r"LAYER\s+(\S+)\s*;", stripped)
            if match:
                layer = match.group(1)
                if layer in arguments.obstruct:
                    kept.add(layer)
                    output.append(line)
                continue
            if layer in arguments.obstruct:
                output.append(line)
            continue
        output.append(line)

    missing = sorted(set(arguments.obstruct) - kept)
    if missing:
        raise SystemExit(f"{arguments.source}: no obstruction on {' '.join(missing)}")
    with open(arguments.target, "w") as target:
        target.write("\n".join(output) + "\n")


if __name__ == "__main__":
    main()
