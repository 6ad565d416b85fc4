#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_table.py : pin and supply tap tables from a LEF abstract
# ----------------------------------------------------------------------------
import argparse
import hashlib
import re
import sys
from collections import defaultdict

EDGES = ("north", "south", "west", "east")
HEADER_WORDS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"}
MACRO_WORDS = {"CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY"}
PIN_WORDS = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
             "GROUNDSENSITIVITY"}

# Bits of one bus more than this far apart (um) go in rows of their own.
RUN_GAP = 10.0


class LefError(Exception):
    pass


def micron(text, number):
    try:
        return float(text)
    except ValueError:
        raise LefError(f"line {number}: '{text}' is not a number")


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
def read_lef(path):
    with open(path) as handle:
        lines = handle.read().splitlines()

    macro = None
    pins = []
    pin = None
    block = None
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        word = words[0]

        # Blocks whose contents are not read
        if block in ("UNITS", "PROPERTYDEFINITIONS", "OBS"):
            if word == "END" and (len(words) == 1 or words[1] == block):
                block = None if block != "OBS" else "MACRO"
            continue

        if block is None:
            if word in HEADER_WORDS:
                continue
            if word in ("UNITS", "PROPERTYDEFINITIONS"):
                block = word
                continue
            if word == "MACRO" and len(words) == 2:
                if macro is not None:
                    raise LefError(f"line {number}: a second MACRO ({words[1]}); give a LEF of one block")
                macro = {"name": words[1], "size": None}
                block = "MACRO"
                continue
            if line == "END LIBRARY":
                break
            raise LefError(f"line {number}: cannot read '{raw.strip()}'")

        if block == "MACRO":
            if word in MACRO_WORDS:
                continue
            if word == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise LefError(f"line {number}: cannot read SIZE '{raw.strip()}'")
                macro["size"] = (micron(words[1], number), micron(words[3], number))
                continue
            if word == "PIN" and len(words) == 2:
                pin = {"name": words[1], "direction": "", "use": "SIGNAL", "rects": []}
                block = "PIN"
                continue
            if word == "OBS":
                block = "OBS"
                continue
            if word == "END" and words[1:] == [macro["name"]]:
                block = "DONE"
                continue
            raise LefError(f"line {number}: cannot read '{raw.strip()}' in MACRO {macro['name']}")

        if block == "PIN":
            if word in PIN_WORDS or word.startswith("ANTENNA"):
                if word == "DIRECTION":
                    pin["direction"] = words[1]
                if word == "USE":
                    pin["use"] = words[1]
                continue
            if word == "PORT":
                block = "PORT"
                layer = None
                continue
            if word == "END" and words[1:] == [pin["name"]]:
                if not pin["rects"]:
                    raise LefError(f"line {number}: PIN {pin['name']} has no RECT")
                pins.append(pin)
                block = "MACRO"
                continue
            raise LefError(f"line {number}: cannot read '{raw.strip()}' in PIN {pin['name']}")

        if block == "PORT":
            if word == "LAYER":
                layer = words[1]
                continue
            if word == "RECT":
                values = words[1:]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                if len(values) != 4 or layer is None:
                    raise LefError(f"line {number}: cannot read RECT '{raw.strip()}' in PIN {pin['name']}")
                x1, y1, x2, y2 = (micron(value, number) for value in values)
                pin["rects"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                continue
            if line == "END":
                block = "PIN"
                continue
            raise LefError(f"line {number}: cannot read '{raw.strip()}' in a PORT of PIN {pin['name']}"
                           " (only LAYER and RECT are read)")

        if block == "DONE":
            if line == "END LIBRARY":
                break
            raise LefError(f"line {number}: cannot read '{raw.strip()}' after MACRO {macro['name']}")

    if macro is None:
        raise LefError("no MACRO")
    if block not in ("DONE", None):
        raise LefError(f"MACRO {macro['name']} does not end")
    if macro["size"] is None:
        raise LefError(f"MACRO {macro['name']} has no SIZE")
    if not any(pin["use"] not in ("POWER", "GROUND") for pin in pins):
        raise LefError(f"MACRO {macro['name']} has no signal PIN")
    return macro, pins


# ----------------------------------------------------------------------------
# Edges and buses
# ----------------------------------------------------------------------------
def edge_of(rect, size, name):
    _, x1, y1, x2, y2 = rect
    width, height = size
    touched = [edge for edge, touches in (("north", abs(y2 - height) < 1e-3), ("south", abs(y1) < 1e-3),
                                          ("west", abs(x1) < 1e-3), ("east", abs(x2 - width) < 1e-3))
               if touches]
    if len(touched) != 1:
        raise LefError(f"PIN {name} at ({x1}, {y1}) ({x2}, {y2}) touches {len(touched)} edges, not one")
    return touched[0]


def along(rect, edge):
    _, x1, y1, x2, y2 = rect
    return (x1 + x2) / 2 if edge in ("north", "south") else (y1 + y2) / 2


def bit_ranges(bits):
    ranges = []
    for bit in sorted(bits):
        if ranges and bit == ranges[-1][1] + 1:
            ranges[-1][1] = bit
        else:
            ranges.append([bit, bit])
    return ",".join(f"{high}:{low}" if high != low else f"{low}" for low, high in reversed(ranges))


def um(value):
    return f"{value:,.2f}"


def signal_rows(macro, pins):
    groups = defaultdict(list)
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edges = {edge_of(rect, macro["size"], pin["name"]) for rect in pin["rects"]}
        if len(edges) != 1:
            raise LefError(f"PIN {pin['name']} has shapes on {len(edges)} edges")
        rect = pin["rects"][0]
        edge = edges.pop()
        layer, x1, y1, x2, y2 = rect
        size = (x2 - x1, y2 - y1) if edge in ("north", "south") else (y2 - y1, x2 - x1)
        size = (round(size[0], 3), round(size[1], 3))
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        key = (edge, base, pin["direction"].lower(), layer, size)
        groups[key].append((bit, round(along(rect, edge), 3)))

    runs = []
    for key, members in groups.items():
        members.sort(key=lambda member: (member[1], member[0] if member[0] is not None else -1))
        run = [members[0]]
        for member in members[1:]:
            if member[1] - run[-1][1] > RUN_GAP:
                runs.append((key, run))
                run = []
            run.append(member)
        runs.append((key, run))

    rows = []
    for (edge, base, direction, layer, size), members in runs:
        positions = [position for _, position in members]
        steps = sorted({round(after - before, 3) for before, after in zip(positions, positions[1:])})
        if not steps:
            pitch = ""
        elif len(steps) == 1:
            pitch = um(steps[0])
        else:
            pitch = f"{um(steps[0])} to {um(steps[-1])}"
        bits = [bit for bit, _ in members if bit is not None]
        name = f"{base}[{bit_ranges(bits)}]" if bits else base
        if bits:
            lowest = min(members, key=lambda member: member[0])[1]
            highest = max(members, key=lambda member: member[0])[1]
        else:
            lowest = highest = positions[0]
        rows.append({
            "edge": edge, "name": name, "direction": direction, "layer": layer,
            "count": str(len(members)), "first": um(lowest), "last": um(highest), "pitch": pitch,
            "size": f"{size[0]:.2f} x {size[1]:.2f}", "order": (EDGES.index(edge), min(positions)),
        })
    rows.sort(key=lambda row: row["order"])
    return rows


def tap_rows(macro, pins):
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for rect in pin["rects"]:
            edge = edge_of(rect, macro["size"], pin["name"])
            layer, x1, y1, x2, y2 = rect
            rows.append({
                "net": pin["name"], "edge": edge, "layer": layer, "x1": um(x1), "x2": um(x2),
                "width": um(x2 - x1), "y1": um(y1), "y2": um(y2), "order": (EDGES.index(edge), x1),
            })
    rows.sort(key=lambda row: row["order"])
    return rows


# ----------------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------------
def rst_table(columns, rows):
    widths = [max(len(title), *(len(row[key]) for row in rows)) for title, key in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(title.ljust(width) for (title, _), width in zip(columns, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(row[key].ljust(width) for (_, key), width in zip(columns, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Pin and supply tap tables of a LEF abstract")
    parser.add_argument("lef")
    parser.add_argument("output")
    parser.add_argument("--run", default="", help="run that wrote the LEF, named in the text")
    arguments = parser.parse_args()
    lef, output = arguments.lef, arguments.output

    try:
        macro, pins = read_lef(lef)
        signals = signal_rows(macro, pins)
        taps = tap_rows(macro, pins)
    except (LefError, OSError) as error:
        sys.exit(f"pin_table.py: {lef}: {error}")

    with open(lef, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()[:12]
    width, height = macro["size"]
    signal_count = sum(int(row["count"]) for row in signals)

    run = f" of run {arguments.run}" if arguments.run else ""
    lines = [
        f".. Generated by flow/scripts/pin_table.py from {lef} (sha256 {digest}).",
        "",
        f"The abstract of ``{macro['name']}``{run} is {um(width)} x {um(height)} um. It has {signal_count}",
        f"signal pins and {len(taps)} supply taps. Positions are in um from the lower left corner of the",
        "outline and give a pin's centre along its edge. For a bus, the first position is that",
        "of the lowest bit and the last that of the highest bit. The pin size is given along",
        "the edge and then into the outline.",
        "",
        "The signal pins are listed below by edge.",
        "",
    ]
    lines += rst_table([("Edge", "edge"), ("Pins", "name"), ("Bits", "count"), ("Dir", "direction"),
                        ("Layer", "layer"), ("First", "first"), ("Last", "last"), ("Pitch", "pitch"),
                        ("Size", "size")], signals)
    lines += [
        "",
        ".. supply-taps",
        "",
        "The supply taps are listed below, each from its edge into the outline.",
        "",
    ]
    if taps:
        lines += rst_table([("Net", "net"), ("Edge", "edge"), ("Layer", "layer"), ("x from", "x1"),
                            ("x to", "x2"), ("Width", "width"), ("y from", "y1"), ("y to", "y2")], taps)
    else:
        lines.append("The abstract has no supply taps.")

    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pin_table.py: {output}: {len(signals)} pin rows and {len(taps)} taps from {lef}")


if __name__ == "__main__":
    main()
