import argparse
import itertools
import math
import os
import re
import subprocess
import sys
import tempfile

UNIT_WORDS = {
    "u_addr_gen": "addr",
    "u_rsp_extract": "extract",
    "u_rob": "ROB",
    "u_line_tracker": "tracker",
    "u_rsp_fifo": "rsp",
    "u_req_fifo": "req",
}
UNIT_COLOURS = {
    "u_addr_gen": "#2e8b7a",
    "u_rsp_extract": "#5b9a32",
    "u_rob": "#2f62b0",
    "u_line_tracker": "#d07a1c",
    "u_rsp_fifo": "#8a3fa0",
    "u_req_fifo": "#b0304a",
}
OTHER_COLOUR = "#606060"
CLOCK = "core_clk"
FONT = "DejaVu-Sans-Bold"


# LEF SIZES AND CLASSES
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
                    masters[name] = {"class": "", "size": None}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and words[1:] == [name]:
                    name = None
    return masters


# DEF OUTLINE, COMPONENTS AND PINS
def read_def(path):
    units = None
    die = None
    components = []
    pins = []
    section = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                    if len(numbers) != 4:
                        sys.exit(f"{path}: DIEAREA is not a rectangle")
                    die = numbers
                elif words[0] == "COMPONENTS":
                    section = "components"
                elif words[0] == "PINS":
                    section = "pins"
                elif words[0] in ("NETS", "SPECIALNETS") and pins:
                    break
            elif words[0] == "END" and words[1:] in (["COMPONENTS"], ["PINS"]):
                if section == "pins" and pin:
                    pins.append(pin)
                section = None
            elif section == "components":
                if words[0] == "-":
                    components.append([words[1].replace("\\", ""), words[2], None, None])
                match = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
                if match:
                    components[-1][2] = (int(match.group(2)), int(match.group(3)))
                    components[-1][3] = match.group(4)
            elif section == "pins":
                if words[0] == "-":
                    if pin:
                        pins.append(pin)
                    pin = {"name": words[1].replace("\\", ""), "use": "SIGNAL", "at": None}
                match = re.search(r"\+\s*USE\s+(\w+)", line)
                if match:
                    pin["use"] = match.group(1)
                match = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match and pin["at"] is None:
                    pin["at"] = (int(match.group(2)), int(match.group(3)))
    if units is None or die is None or not components or not pins:
        sys.exit(f"{path}: no UNITS, DIEAREA, COMPONENTS or PINS")
    scale = 1.0 / units
    die = [value * scale for value in die]
    for component in components:
        if component[2] is None:
            sys.exit(f"{path}: {component[0]} is not placed")
        component[2] = (component[2][0] * scale, component[2][1] * scale)
    for pin in pins:
        if pin["at"] is not None:
            pin["at"] = (pin["at"][0] * scale, pin["at"][1] * scale)
    return die, components, pins


# LABEL RULES
# A macro is named by its unit and by the bank index or table name under it.
def macro_words(instance):
    levels = instance.split(".")
    unit = levels[0]
    word = UNIT_WORDS.get(unit, re.sub(r"^u_", "", unit))
    role = ""
    for level in levels[1:]:
        index = re.search(r"\[(\d+)\]$", level)
        table = re.fullmatch(r"u_table_(\w+)", level)
        if index:
            role = index.group(1)
            break
        if table:
            role = table.group(1)
            break
    return unit, word, role


def check_font():
    fonts = subprocess.run(["magick", "-list", "font"], check=True, capture_output=True, text=True).stdout
    if not re.search(r"Font: " + FONT + r"\s", fonts):
        sys.exit(f"ImageMagick has no font {FONT}")


def measure(texts, size):
    command = ["magick", "-font", FONT, "-pointsize", str(size)]
    for text in texts:
        command.append("label:" + text)
    command += ["-format", "%w\n", "info:"]
    output = subprocess.run(command, check=True, capture_output=True, text=True).stdout.split()
    if len(output) != len(texts):
        sys.exit("magick measured " + str(len(output)) + " of " + str(len(texts)) + " labels")
    return dict(zip(texts, (int(width) for width in output)))


def overlaps(first, second, pad=0, pad_y=None):
    pad_y = pad if pad_y is None else pad_y
    return (first[0] < second[2] + pad and second[0] < first[2] + pad and
            first[1] < second[3] + pad_y and second[1] < first[3] + pad_y)


def inside(box, frame):
    return box[0] >= frame[0] and box[1] >= frame[1] and box[2] <= frame[2] and box[3] <= frame[3]


def quote(text):
    return "'" + text.replace("'", "\\'") + "'"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    check_font()
    masters = read_masters(args.lef)
    die, components, pins = read_def(args.def_file)
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]

    # MACROS AND CELL DENSITY
    columns = math.ceil(die_width / 2.0)
    rows = math.ceil(die_height / 2.0)
    bin_width = die_width / columns
    bin_height = die_height / rows
    density = [0.0] * (columns * rows)
    macros = []
    for name, master, (x, y), orient in components:
        if master not in masters or masters[master]["size"] is None:
            sys.exit(f"{args.def_file}: no LEF size for {master}")
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        kind = masters[master]["class"]
        if kind.startswith("BLOCK"):
            macros.append({"name": name, "box": (x, y, x + width, y + height)})
        elif kind.startswith("CORE") and "SPACER" not in kind and "WELLTAP" not in kind:
            column = min(columns - 1, int((x + width / 2 - die[0]) / bin_width))
            row = min(rows - 1, int((y + height / 2 - die[1]) / bin_height))
            density[row * columns + column] += width * height
    if not macros:
        sys.exit(f"{args.def_file}: no macros")
    # The shade is full at the 98th percentile of bin density, so that a few crowded bins leave the rest visible.
    peak = sorted(density)[int(0.98 * len(density))] or 1.0

    # PORT SIDES
    # Clock and reset pins alone make no port group, so a group is named by its data pins.
    sides = {"west": {}, "east": {}, "north": {}, "south": {}}
    ticks = []
    clock_at = None
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None:
            sys.exit(f"{args.def_file}: pin {pin['name']} is not placed")
        x, y = pin["at"]
        gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(gaps, key=gaps.get)
        ticks.append((side, x, y))
        if pin["name"] == CLOCK:
            clock_at = (x, y, side)
        base = re.sub(r"\[\d+\]$", "", pin["name"])
        if base.endswith("_clk") or base.endswith("_rst_n"):
            continue
        group = base.split("_")[0]
        along = y if side in ("west", "east") else x
        sides[side].setdefault(group, []).append(along)
    if clock_at is None:
        sys.exit(f"{args.def_file}: no pin {CLOCK}")

    # IMAGE FRAME
    label_size = int(args.width * 0.04)
    side_size = int(args.width * 0.044)
    groups = sorted({group for side in sides.values() for group in side})
    size_text = f"die {die_width:.1f} x {die_height:.1f} um"
    side_widths = measure(groups, side_size)
    side_widths.update(measure([CLOCK, size_text], side_size))
    tick = int(args.width * 0.016)
    gap = int(args.width * 0.01)
    line = int(side_size * 1.25)
    west = tick + 2 * gap + max([side_widths[group] for group in sides["west"]] + [0])
    east = tick + 2 * gap + max([side_widths[group] for group in sides["east"]] + [0])
    scale = (args.width - west - east) / die_width
    north = tick + gap + line + gap
    south = tick + gap + 2 * line + gap
    height = int(round(north + die_height * scale + south))

    def to_pixel(x, y):
        return west + (x - die[0]) * scale, north + (die[3] - y) * scale

    left, top = to_pixel(die[0], die[3])
    right, bottom = to_pixel(die[2], die[1])

    draw = [f"viewbox 0 0 {args.width} {height}", "fill white", f"rectangle 0,0 {args.width},{height}"]
    draw.append("stroke-antialias 1")
    draw.append("text-antialias 1")

    # DENSITY
    colour_low = (255, 255, 255)
    colour_high = (196, 204, 216)
    shade = bytearray(f"P6 {columns} {rows} 255\n".encode())
    for row in reversed(range(rows)):
        for column in range(columns):
            level = min(1.0, density[row * columns + column] / peak)
            shade += bytes(int(low + (high - low) * level) for low, high in zip(colour_low, colour_high))
    draw.append(f"image over {left:.1f},{top:.1f} {right - left:.1f},{bottom - top:.1f} 'density.ppm'")

    # DIE OUTLINE
    draw.append("fill none")
    draw.append("stroke #303030")
    draw.append(f"stroke-width {max(2, args.width // 250)}")
    draw.append(f"rectangle {left:.1f},{top:.1f} {right:.1f},{bottom:.1f}")

    # MACROS
    boxes = []
    for macro in macros:
        x0, y1 = to_pixel(macro["box"][0], macro["box"][1])
        x1, y0 = to_pixel(macro["box"][2], macro["box"][3])
        macro["pixels"] = (x0, y0, x1, y1)
        macro["unit"], macro["word"], macro["role"] = macro_words(macro["name"])
        colour = UNIT_COLOURS.get(macro["unit"], OTHER_COLOUR)
        draw.append(f"fill {colour}")
        draw.append("fill-opacity 0.85")
        draw.append("stroke #202020")
        draw.append(f"stroke-width {max(2, args.width // 330)}")
        draw.append(f"rectangle {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}")
        boxes.append(macro["pixels"])
    draw.append("fill-opacity 1")

    # PINS
    draw.append("stroke #c05000")
    draw.append(f"stroke-width {max(2, args.width // 500)}")
    for side, x, y in ticks:
        px, py = to_pixel(x, y)
        if side == "west":
            draw.append(f"line {left - tick:.1f},{py:.1f} {left:.1f},{py:.1f}")
        elif side == "east":
            draw.append(f"line {right:.1f},{py:.1f} {right + tick:.1f},{py:.1f}")
        elif side == "north":
            draw.append(f"line {px:.1f},{top - tick:.1f} {px:.1f},{top:.1f}")
        else:
            draw.append(f"line {px:.1f},{bottom:.1f} {px:.1f},{bottom + tick:.1f}")

    texts = []
    ascent = 0.74 * side_size

    # CLOCK PORT
    # The clock's name goes in the margin row above or below the die, whichever is nearer its pin.
    px, py = to_pixel(clock_at[0], clock_at[1])
    radius = tick * 0.9
    draw.append("fill #d01010")
    draw.append("stroke none")
    draw.append(f"circle {px:.1f},{py:.1f} {px + radius:.1f},{py:.1f}")
    width = side_widths[CLOCK]
    row = "south" if clock_at[1] < (die[1] + die[3]) / 2 else "north"
    row_top = bottom + tick + gap if row == "south" else top - tick - gap - ascent
    start = min(max(px - width / 2, gap), args.width - gap - width)
    clock_box = [start, row_top, start + width, row_top + ascent]
    texts.append((clock_box, CLOCK, side_size, "#d01010", False))
    end_y = clock_box[1] - gap / 2 if row == "south" else clock_box[3] + gap / 2
    draw.append("stroke #d01010")
    draw.append(f"stroke-width {max(2, args.width // 500)}")
    draw.append(f"line {px:.1f},{py:.1f} {min(max(px, clock_box[0]), clock_box[2]):.1f},{end_y:.1f}")

    # PORT GROUP NAMES
    for side, members in sides.items():
        placed = [clock_box] if side == row else []
        for group in sorted(members, key=lambda name: sum(members[name]) / len(members[name])):
            centre = sum(members[group]) / len(members[group])
            width = side_widths[group]
            if side in ("west", "east"):
                _, py = to_pixel(0, centre)
                px = left - tick - gap - width if side == "west" else right + tick + gap
                box = [px, py - ascent / 2, px + width, py + ascent / 2]
            else:
                px, _ = to_pixel(centre, 0)
                py = top - tick - gap - ascent / 2 if side == "north" else bottom + tick + gap + ascent / 2
                box = [px - width / 2, py - ascent / 2, px + width / 2, py + ascent / 2]
            for other in placed:
                if overlaps(box, other, gap):
                    if side in ("west", "east"):
                        shift = other[3] + gap - box[1]
                        box[1] += shift
                        box[3] += shift
                    else:
                        shift = other[2] + gap - box[0]
                        box[0] += shift
                        box[2] += shift
            placed.append(box)
            texts.append((box, group, side_size, "#c05000", False))

    # DIE SIZE
    width = side_widths[size_text]
    size_box = [(left + right - width) / 2, bottom + tick + gap + line,
                (left + right + width) / 2, bottom + tick + gap + line + ascent]
    texts.append((size_box, size_text, side_size, "#303030", False))

    # MACRO LABELS
    # Every macro of a unit is labelled on the same side, or inside, and its label may slide along
    # that side by up to one line. Where whole labels leave no room, the macros carry their index or
    # table alone, and the unit is named once beside them.
    ascent = 0.74 * label_size
    words = set()
    for macro in macros:
        words.update({macro["word"], macro["role"], (macro["word"] + " " + macro["role"]).strip()})
    widths = measure(sorted(word for word in words if word), label_size)
    taken = []
    free_frame = (left + gap, top + gap, right - gap, bottom - gap)

    def place(target, text, side, reach):
        width = widths[text]
        x0, y0, x1, y1 = target
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        candidates = []
        if side == "inside":
            if width + gap <= x1 - x0 and ascent + gap <= y1 - y0:
                candidates.append((cx - width / 2, cy - ascent / 2, width, ascent, False))
            elif ascent + gap <= x1 - x0 and width + gap <= y1 - y0:
                candidates.append((cx - ascent / 2, cy - width / 2, ascent, width, True))
        else:
            limit = reach * (ascent if side in ("left", "right") else width / 2)
            shifts = [0.0]
            step = ascent / 4
            while shifts[-1] + step <= limit:
                shifts += [shifts[-1] + step]
            for shift in sorted(shifts + [-value for value in shifts[1:]], key=abs):
                if side == "left":
                    candidates.append((x0 - gap - width, cy - ascent / 2 + shift, width, ascent, False))
                elif side == "right":
                    candidates.append((x1 + gap, cy - ascent / 2 + shift, width, ascent, False))
                elif side == "below":
                    candidates.append((cx - width / 2 + shift, y1 + gap, width, ascent, False))
                else:
                    candidates.append((cx - width / 2 + shift, y0 - gap - ascent, width, ascent, False))
        for x, y, w, h, turned in candidates:
            box = (x, y, x + w, y + h)
            if not inside(box, free_frame):
                continue
            if side != "inside" and any(overlaps(box, other, gap / 2) for other in boxes):
                continue
            if not any(overlaps(box, other, 2 * gap, gap) for other in taken):
                return box, turned
        return None

    def place_all(members, texts_by_macro):
        middle_x = sum(m["pixels"][0] + m["pixels"][2] for m in members) / 2 / len(members)
        middle_y = sum(m["pixels"][1] + m["pixels"][3] for m in members) / 2 / len(members)
        for side in ("inside", "outward", "apart", "left", "right", "below", "above"):
            labels = []
            for macro in members:
                text = texts_by_macro[macro["name"]]
                x0, y0, x1, y1 = macro["pixels"]
                where = side
                if side == "outward":
                    where = "right" if (x0 + x1) / 2 > middle_x + 1 else "left"
                elif side == "apart":
                    where = "below" if (y0 + y1) / 2 > middle_y + 1 else "above"
                found = place(macro["pixels"], text, where, 1.0) if text else None
                if found is None:
                    break
                labels.append((found[0], text, found[1]))
                taken.append(found[0])
            if len(labels) == len(members):
                return labels
            del taken[len(taken) - len(labels):]
        return None

    units = {}
    for macro in macros:
        units.setdefault(macro["unit"], []).append(macro)

    def label_units(order):
        taken.clear()
        placed = []
        brackets = []
        shortened = 0
        for unit in order:
            members = units[unit]
            labels = place_all(members, {m["name"]: (m["word"] + " " + m["role"]).strip() for m in members})
            if labels is None:
                shortened += 1
                labels = place_all(members, {m["name"]: m["role"] for m in members})
                if labels is None:
                    return None
                group = [m["pixels"] for m in members]
                extent = (min(box[0] for box in group), min(box[1] for box in group),
                          max(box[2] for box in group), max(box[3] for box in group))
                for side in ("below", "above", "left", "right"):
                    found = place(extent, members[0]["word"], side, 0.5)
                    if found:
                        break
                else:
                    return None
                box = found[0]
                taken.append(box)
                labels.append((box, members[0]["word"], False))
                if side == "below":
                    brackets.append((extent[0], extent[3] + gap / 2, extent[2], extent[3] + gap / 2))
                elif side == "above":
                    brackets.append((extent[0], extent[1] - gap / 2, extent[2], extent[1] - gap / 2))
                elif side == "left":
                    brackets.append((extent[0] - gap / 2, extent[1], extent[0] - gap / 2, extent[3]))
                else:
                    brackets.append((extent[2] + gap / 2, extent[1], extent[2] + gap / 2, extent[3]))
            placed += labels
        return shortened, placed, brackets

    # Units are labelled one after another, in the order that leaves the fewest shortened.
    best = None
    for order in itertools.permutations(sorted(units)):
        result = label_units(order)
        if result is not None and (best is None or result[0] < best[0]):
            best = result
            if best[0] == 0:
                break
    if best is None:
        sys.exit("no room for the macro labels")
    macro_texts = best[1]

    # A unit named once is joined to its macros by a bar along their edge.
    draw.append("stroke #202020")
    draw.append(f"stroke-width {max(2, args.width // 330)}")
    for x0, y0, x1, y1 in best[2]:
        draw.append(f"line {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}")

    # TEXT
    # A white copy of each label, shifted round a small circle, goes under the letters so that they read
    # on any ground. A stroked outline would show the overlapping contours inside some glyphs.
    texts += [(box, text, label_size, "#101010", turned) for box, text, turned in macro_texts]
    draw.append(f"font {FONT}")
    draw.append("stroke none")
    for box, text, size, colour, turned in texts:
        radius = max(2.0, size / 12)
        layers = [(radius * math.cos(step * math.pi / 8), radius * math.sin(step * math.pi / 8), "white")
                  for step in range(16)]
        for dx, dy, fill in layers + [(0.0, 0.0, colour)]:
            draw.append("push graphic-context")
            draw.append(f"font-size {size}")
            draw.append(f"fill {fill}")
            if turned:
                draw.append(f"translate {box[0] + 0.74 * size + dx:.1f},{box[3] + dy:.1f}")
                draw.append("rotate -90")
            else:
                draw.append(f"translate {box[0] + dx:.1f},{box[1] + 0.74 * size + dy:.1f}")
            draw.append(f"text 0,0 {quote(text)}")
            draw.append("pop graphic-context")

    # The drawing and the density map are handed to ImageMagick as files in a scratch folder.
    with tempfile.TemporaryDirectory() as folder:
        with open(os.path.join(folder, "density.ppm"), "wb") as handle:
            handle.write(shade)
        with open(os.path.join(folder, "picture.mvg"), "w") as handle:
            handle.write("\n".join(draw) + "\n")
        subprocess.run(["magick", "mvg:picture.mvg", "-depth", "8", "+dither", "-colors", "256", "-strip",
                        "-set", "comment", "Drawn from the final DEF by flow/picture.py (make picture)",
                        "-define", "png:exclude-chunks=date,time", "-define", "png:include-chunk=tEXt",
                        "PNG8:" + os.path.abspath(args.out)],
                       cwd=folder, check=True)
    print(f"{args.out}: {args.width} x {height} px, {len(macros)} macros, {len(ticks)} pins, "
          f"die {die_width:.1f} x {die_height:.1f} um")


if __name__ == "__main__":
    main()
