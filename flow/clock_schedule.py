"""Derive the macro clock schedule from the clock tree stage's analysis.

Usage: python3 flow/clock_schedule.py build/flow/macro_clocks.rpt flow/clock_schedule.csv > table.rst

Each line of the analysis (flow/cts.tcl) holds a macro clock pin with the slacks that it has at the
balanced arrival of its clock: the worst setup path into the macro and out of it at SS, and the worst
hold path into it at FF, each with its endpoint. It also gives the earliest offset that a trunk net
within reach offers (reach) and the ratio of the FF to the SS arrival (scale).

An early clock moves setup slack from the paths into the macro to those out of it, and adds hold slack
at its inputs, whose hold time is 50 ps. The aim either balances the two setup slacks, or brings the
hold slack to HOLD_AIM while SETUP_RESERVE of setup stay at the inputs, whichever is earlier. It is
held within reach and MAX_EARLY. An aim under MIN_EARLY is dropped, so that pin stays on the balanced
arrival, because the routed tree is held to its entry only within 10 ps. The schedule lists the pins with an offset, and the table gives for each the path
that the offset is for, with its slack with and without the offset.
"""
import sys

HOLD_AIM = 25.0
SETUP_RESERVE = 40.0
MAX_EARLY = 100.0
MIN_EARLY = 10.0


def analysis(path):
    for line in open(path):
        fields = line.split()
        if not fields or fields[0] != "macro":
            continue
        if len(fields) != 16 or fields[3] != "reach" or fields[7] != "setup_in" or fields[13] != "hold_in":
            raise SystemExit(f"{path}: unread line: {line.rstrip()}")
        yield {
            "pin": fields[1], "clock": fields[2], "reach": float(fields[4]), "scale": float(fields[6]),
            "into": float(fields[8]), "into_end": fields[9], "out": float(fields[11]), "out_end": fields[12],
            "hold": float(fields[14]), "hold_end": fields[15],
        }


def schedule(pin):
    for_setup = (pin["into"] - pin["out"]) / 2.0
    for_hold = min((HOLD_AIM - pin["hold"]) / pin["scale"], pin["into"] - SETUP_RESERVE)
    early = min(MAX_EARLY, -pin["reach"], max(0.0, for_setup, for_hold))
    if early < MIN_EARLY:
        return None
    if for_hold >= for_setup:
        return [pin["pin"], pin["clock"], f"{-early:.1f}", f"hold to {pin['hold_end'].split('/')[-1]}", "FF",
                f"{pin['hold'] + early * pin['scale']:.1f}", f"{pin['hold']:.1f}"]
    return [pin["pin"], pin["clock"], f"{-early:.1f}", f"setup from {pin['pin'].split('/')[-1]}", "SS",
            f"{pin['out'] + early:.1f}", f"{pin['out']:.1f}"]


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    pins = list(analysis(sys.argv[1]))
    if not pins:
        raise SystemExit(f"{sys.argv[1]}: no macro lines")
    table = [row for row in map(schedule, pins) if row]

    with open(sys.argv[2], "w") as out:
        out.write("# endpoint, offset in ps from the balanced arrival at SS\n")
        for row in table:
            out.write(f"{row[0]},{row[2]}\n")

    header = ["Endpoint", "Clock", "Offset (ps)", "Path", "Slack at", "With (ps)", "Without (ps)"]
    widths = [max(len(row[i]) for row in [header] + table) for i in range(len(header))]
    border = "  ".join("=" * width for width in widths)
    print(border)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(border)
    for row in table:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(border)


main()
