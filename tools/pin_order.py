import argparse
import os
import re
import sys
import textwrap

import odb

PLACED = {"PLACED", "FIRM", "LOCKED", "COVER"}
EDGE_TOLERANCE = 1.0
SIDES = (
    ("west", "West edge, south to north"),
    ("east", "East edge, south to north"),
    ("north", "North edge, west to east"),
    ("south", "South edge, west to east"),
)


def fail(message):
    sys.exit(f"pin_order: {message}")


def read_block(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"no database at {path}")
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no design")
    return chip.getBlock()


def pin_box(pin):
    boxes = pin.getBoxes()
    layers = {box.getTechLayer().getName() for box in boxes}
    left = min(box.xMin() for box in boxes)
    bottom = min(box.yMin() for box in boxes)
    right = max(box.xMax() for box in boxes)
    top = max(box.yMax() for box in boxes)
    return "/".join(sorted(layers)), (left, bottom, right, top)


def side_of(box, die):
    centre_x = (box[0] + box[2]) / 2
    centre_y = (box[1] + box[3]) / 2
    distances = {
        "west": abs(centre_x - die[0]),
        "east": abs(centre_x - die[2]),
        "south": abs(centre_y - die[1]),
        "north": abs(centre_y - die[3]),
    }
    side = min(distances, key=distances.get)
    return side, distances[side]


def bus_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# PINS BY EDGE
def edge_pins(block):
    microns = block.getDbUnitsPerMicron()
    die_box = block.getDieArea()
    die = (die_box.xMin(), die_box.yMin(), die_box.xMax(), die_box.yMax())
    core_box = block.getCoreArea()
    core = (core_box.xMin(), core_box.yMin(), core_box.xMax(), core_box.yMax())
    edges = {side: [] for side, title in SIDES}
    supplies = {}
    problems = []

    for port in block.getBTerms():
        name = port.getName()
        placed = [pin for pin in port.getBPins() if pin.getPlacementStatus() in PLACED and pin.getBoxes()]
        if not placed:
            problems.append(f"port {name} has no placed pin")
            continue

        # Each supply strap is one shape
        if port.getSigType() in ("POWER", "GROUND"):
            supplies[name] = [(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                              for pin in placed for box in pin.getBoxes()]
            continue

        for pin in placed:
            layer, box = pin_box(pin)
            side, distance = side_of(box, die)
            if distance > EDGE_TOLERANCE * microns:
                problems.append(f"pin of {name} at ({box[0] / microns:.3f}, {box[1] / microns:.3f}) is on no die edge")
                continue
            if side in ("west", "east"):
                start, end = box[1] - die[1], box[3] - die[1]
            else:
                start, end = box[0] - die[0], box[2] - die[0]
            edges[side].append({"name": name, "layer": layer, "start": start / microns, "end": end / microns})

    if problems:
        for problem in problems[:20]:
            print(f"pin_order: {problem}", file=sys.stderr)
        fail(f"{len(problems)} ports without a placed pin on an edge")

    for pins in edges.values():
        pins.sort(key=lambda pin: (pin["start"] + pin["end"], pin["name"]))
    outline = {"die": [value / microns for value in die], "core": [value / microns for value in core]}
    return outline, edges, supplies, microns


# BUSES
# Neighbouring pins form one row when they are bits of one bus on one layer whose indices step by one in a
# single direction
def group(pins):
    rows = []
    for pin in pins:
        base, bit = bus_bit(pin["name"])
        if rows:
            row = rows[-1]
            step = None if bit is None or row["last"] is None else bit - row["last"]
            if (base == row["base"] and pin["layer"] == row["layer"] and step in (1, -1)
                    and row["step"] in (None, step)):
                row.update(last=bit, step=step, end=pin["end"])
                row["centres"].append((pin["start"] + pin["end"]) / 2)
                continue
        rows.append({"base": base, "first": bit, "last": bit, "step": None, "layer": pin["layer"],
                     "start": pin["start"], "end": pin["end"], "centres": [(pin["start"] + pin["end"]) / 2]})
    return rows


def row_name(row):
    if row["first"] is None:
        return row["base"]
    if row["first"] == row["last"]:
        return f"{row['base']}[{row['first']}]"
    return f"{row['base']}[{row['first']}:{row['last']}]"


def table(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = " ".join("=" * width for width in widths)
    text = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for line in lines:
        text.append(" ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip())
    text.append(rule)
    return text


# TABLE
def write(path, source, run, outline, edges, supplies, microns):
    die = outline["die"]
    core = outline["core"]
    label = f" of {run}" if run else ""
    summary = (f"The die is {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um and the core {core[2] - core[0]:.3f} x "
               f"{core[3] - core[1]:.3f} um, with its south-west corner at ({core[0]:.3f}, {core[1]:.3f}) um. "
               "Positions along an edge are the extent of the pin shapes, from the die's south-west corner. Pitch is "
               "the mean distance between pin centres in the row.")
    text = [f".. Generated by tools/pin_order.py from {os.path.basename(source)}{label}. Do not edit.", ""]
    text += textwrap.wrap(summary, 118)

    for side, title in SIDES:
        rows = group(edges[side])
        bits = sum(len(row["centres"]) for row in rows)
        text += ["", title, "~" * len(title), "",
                 f"{bits} pins in {len(rows)} rows.", ""]
        lines = []
        for order, row in enumerate(rows, 1):
            centres = row["centres"]
            pitch = f"{(centres[-1] - centres[0]) / (len(centres) - 1):.3f}" if len(centres) > 1 else ""
            lines.append([order, f"``{row_name(row)}``", len(centres), row["layer"],
                          f"{row['start']:.3f}", f"{row['end']:.3f}", pitch])
        text += table(["Order", "Ports", "Bits", "Layer", "From (um)", "To (um)", "Pitch (um)"], lines)

    title = "Supply pins"
    text += ["", title, "~" * len(title), ""]
    lines = []
    for name in sorted(supplies):
        shapes = supplies[name]
        layers = "/".join(sorted({layer for layer, box in shapes}))
        widths = sorted({min(box[2] - box[0], box[3] - box[1]) / microns for layer, box in shapes})
        upright = all(box[3] - box[1] > box[2] - box[0] for layer, box in shapes)
        positions = sorted((box[0] + box[2]) / 2 if upright else (box[1] + box[3]) / 2 for layer, box in shapes)
        pitch = f"{(positions[-1] - positions[0]) / (len(positions) - 1) / microns:.3f}" if len(positions) > 1 else ""
        origin = die[0] if upright else die[1]
        lines.append([f"``{name}``", layers, "north to south" if upright else "west to east", len(shapes),
                      "/".join(f"{width:.3f}" for width in widths), f"{positions[0] / microns - origin:.3f}", pitch])
    text += table(["Net", "Layer", "Straps run", "Straps", "Width (um)", "First centre (um)", "Pitch (um)"], lines)

    with open(path, "w") as out:
        out.write("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("output")
    parser.add_argument("--run", help="the run that made the database, named in the first line")
    args = parser.parse_args()

    block = read_block(args.database)
    outline, edges, supplies, microns = edge_pins(block)
    if not supplies:
        fail(f"{args.database} has no placed supply pins")
    write(args.output, args.database, args.run, outline, edges, supplies, microns)
    counts = ", ".join(f"{side} {len(edges[side])}" for side, title in SIDES)
    print(f"pin_order: {counts} pins, {len(supplies)} supply nets, written to {args.output}")


if __name__ == "__main__":
    main()
