"""Write the routed offset table of doc/offsets.rst from the clock offset report of one corner.

Usage: python3 flow/offset_table.py build/flow/offsets_SS.rpt > table.rst

Each line of the report (flow/offsets.tcl) holds a macro clock pin, its clock, its offset from the
balanced arrival in ps, and the worst setup path into the pin's inputs, out of the pin and hold path
into its inputs, each with and without the offset, followed by those paths' endpoints. An early pin
is listed with its hold path in, and a late pin with its setup path in.
"""
import sys


def rows(path):
    for line in open(path):
        fields = line.split()
        if not fields or fields[0] != "offset":
            continue
        if len(fields) != 19 or fields[5] != "residual" or fields[7] != "setup_in" or fields[13] != "hold_in":
            raise SystemExit(f"{path}: unread line: {line.rstrip()}")
        corner, pin, clock, offset = fields[1], fields[2].replace("\\", ""), fields[3], float(fields[4])
        if offset < 0:
            kind, with_slack, without_slack, endpoint = "hold", fields[14], fields[15], fields[18]
        else:
            kind, with_slack, without_slack, endpoint = "setup", fields[8], fields[9], fields[16]
        if endpoint == "none":
            raise SystemExit(f"{path}: no {kind} path into {pin}")
        yield [pin, clock, f"{offset:.1f}", f"{kind} to {endpoint.split('/')[-1]}", corner, with_slack,
               without_slack]


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    header = ["Endpoint", "Clock", "Offset (ps)", "Path", "Corner", "With (ps)", "Without (ps)"]
    table = list(rows(sys.argv[1]))
    if not table:
        raise SystemExit(f"{sys.argv[1]}: no offset lines")
    widths = [max(len(row[i]) for row in [header] + table) for i in range(len(header))]
    border = "  ".join("=" * width for width in widths)
    print(border)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(border)
    for row in table:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(border)


main()
