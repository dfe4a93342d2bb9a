#!/usr/bin/env python3
import argparse
import re

SHIFT_CLOCK = "scan_clk"


def group_end(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise SystemExit("unbalanced braces")


def find_group(text, head, start=0, end=None):
    match = re.compile(head + r"\s*\{").search(text, start, len(text) if end is None else end)
    if not match:
        return None
    brace = match.end() - 1
    return match.start(), brace, group_end(text, brace)


def child_groups(text, head, start, end):
    found = []
    position = start
    while True:
        group = find_group(text, head, position, end)
        if group is None:
            return found
        found.append(group)
        position = group[2] + 1


def pin_group(text, pin, path):
    group = find_group(text, r'\bpin\s*\(\s*"' + re.escape(pin) + r'"\s*\)')
    if group is None:
        raise SystemExit(f"{path}: no pin {pin}")
    return group


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--func", required=True)
    parser.add_argument("--shift", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    func = open(arguments.func).read()
    shift = open(arguments.shift).read()

    # TEMPLATES
    # The shift model numbers its table templates from 1 like the func model, so its own are renamed.
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)", shift):
        group = find_group(shift, r"lu_table_template\s*\(\s*" + match.group(1) + r"\s*\)")
        templates[match.group(1)] = shift[group[0]:group[2] + 1]

    def renamed(text):
        return re.sub(r"\((template_\d+)\)", lambda match: f"(shift_{match.group(1)})", text)

    # SHIFT ARCS
    # Every timing group of scan_clk, and every group related to it at another scan port, goes into
    # the func model. In func mode scan_clk is held low, and in shift mode the three functional
    # clocks, so the top's case analysis leaves one set of arcs in each mode. The functional ports
    # carry only bounds in shift mode and keep their func arcs alone.
    arcs = {}
    for match in re.finditer(r'\bpin\s*\(\s*"(scan_[^"]+)"\s*\)\s*\{', shift):
        pin = match.group(1)
        start, brace, end = pin_group(shift, pin, arguments.shift)
        kept = []
        for timing in child_groups(shift, r"\btiming\s*\(\s*\)", brace + 1, end):
            body = shift[timing[0]:timing[2] + 1]
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', body)
            if pin == SHIFT_CLOCK or (related and related.group(1) == SHIFT_CLOCK):
                kept.append(body)
        if kept:
            arcs[pin] = kept
    if SHIFT_CLOCK not in arcs:
        raise SystemExit(f"{arguments.shift}: {SHIFT_CLOCK} has no timing groups")

    used = set(re.findall(r"\((template_\d+)\)", "".join("".join(groups) for groups in arcs.values())))
    missing = used - set(templates)
    if missing:
        raise SystemExit(f"{arguments.shift}: templates {sorted(missing)} are used but not defined")

    # MERGE
    # Pins are filled from the end of the file backwards, so earlier offsets stay valid.
    insertions = []
    for pin, groups in arcs.items():
        start, brace, end = pin_group(func, pin, arguments.func)
        body = func[brace + 1:end]
        if pin == SHIFT_CLOCK and not re.search(r"\bclock\s*:\s*true", body):
            direction = re.search(r"direction\s*:\s*input\s*;\n", func[brace:end])
            if not direction:
                raise SystemExit(f"{arguments.func}: {pin} is not an input")
            insertions.append((brace + direction.end(), "      clock : true;\n"))
        insertions.append((end, "".join("  " + renamed(group).strip() + "\n    " for group in groups)))

    first_template = re.search(r"\n(\s*)lu_table_template\s*\(", func)
    if not first_template:
        raise SystemExit(f"{arguments.func}: no table templates")
    insertions.append((first_template.start() + 1,
                       "".join("  " + renamed(templates[name]).strip() + "\n" for name in sorted(used))))

    merged = func
    for position, text in sorted(insertions, reverse=True):
        merged = merged[:position] + text + merged[position:]
    merged = re.sub(r'comment\s*:\s*"[^"]*"\s*;',
                    'comment : "func mode, with the scan_clk arcs of shift mode at the scan ports";', merged, count=1)

    with open(arguments.out, "w") as out:
        out.write(merged)
    print(f"{arguments.out}: {sum(len(groups) for groups in arcs.values())} shift arcs on {len(arcs)} pins, "
          f"{len(used)} templates")


if __name__ == "__main__":
    main()
