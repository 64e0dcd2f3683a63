import collections
import os
import re
import subprocess
import tempfile

import numpy
import odb

WIDTH = 800                     # pixels across the die
FULL = 0.5                      # cell area per pixel area drawn at full colour
LEGEND_HEIGHT = 70
UNITS = [
    # label, colour, instance name prefixes
    ("lane array", (0, 114, 178), ["u_sample_path.lane_array.", "u_sample_path.state_sets."]),
    ("port registers", (40, 40, 40), ["port_", "ahead_", "s0_", "d1_", "d2_", "smp_out_", "side_"]),
    ("trees", (0, 158, 115), ["u_sample_path.track_trees.", "u_sample_path.preamble_sums."]),
    ("fit and loop", (230, 159, 0), ["u_sample_path.fit_unit.", "u_sample_path.loop"]),
    ("sequencer", (204, 121, 167), ["u_sequencer."]),
    ("record store control", (213, 94, 0), ["u_core.u_record_store.", "u_core.u_outstanding_queue.",
                                            "u_core.u_grant_intake."]),
    ("FIFOs and report queue", (117, 50, 148), ["u_recall_fifo.", "u_return_fifo.", "u_core.u_report_queue."]),
]
OTHER = ("other", (150, 150, 150))
UNNAMED = re.compile(r"^(_\d+_|place\d+|input\d+|output\d+|wire\d+|rebuffer\d+|load_slew\d+|clone\d+|max_cap\d+"
                     r"|split\d+|hold\d+|clkbuf_\w+|delaybuf_\w+)$")
PHYSICAL = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP")


def unit_by_name(name):
    plain = name.replace("\\", "")
    for index, (_, _, prefixes) in enumerate(UNITS):
        if any(plain.startswith(prefix) for prefix in prefixes):
            return index
    return None


# DATABASE
database = odb.dbDatabase.create()
odb.read_db(database, os.environ["KBMR_IMAGE_DB"])
block = database.getChip().getBlock()
die = block.getDieArea()

cells = []
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst.getBBox())
    elif not master.getType().startswith(PHYSICAL):
        cells.append(inst)

# CONNECTIVITY
# Supply and clock nets are left out, so that a unit spreads only along data
drivers = collections.defaultdict(list)
loads = collections.defaultdict(list)
for index, inst in enumerate(cells):
    for terminal in inst.getITerms():
        net = terminal.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        if terminal.isOutputSignal():
            drivers[net.getId()].append(index)
        else:
            loads[net.getId()].append(index)
fanout = [[] for _ in cells]
fanin = [[] for _ in cells]
for net, sources in drivers.items():
    for source in sources:
        fanout[source] += loads.get(net, [])
        for load in loads.get(net, []):
            fanin[load].append(source)

# UNITS
# A named cell keeps its unit. An unnamed or repair cell takes the unit that most of the cells it drives have, level
# by level back from the registers, and a cell that drives none of them the unit of the cells that drive it.
unit = [None] * len(cells)
unnamed = set()
for index, inst in enumerate(cells):
    if UNNAMED.match(inst.getName()):
        unnamed.add(index)
    else:
        unit[index] = unit_by_name(inst.getName())


def spread(neighbours, reverse):
    assigned = 0
    pending = {index for index in unnamed if any(unit[other] is not None for other in neighbours[index])}
    while pending:
        votes = {}
        for index in pending:
            counted = collections.Counter(unit[other] for other in neighbours[index] if unit[other] is not None)
            if counted and unit[index] is None:
                votes[index] = counted.most_common(1)[0][0]
        for index, cell_unit in votes.items():
            unit[index] = cell_unit
        assigned += len(votes)
        pending = {other for index in votes for other in reverse[index] if other in unnamed and unit[other] is None}
    return assigned


by_loads = spread(fanout, fanin)
by_drivers = spread(fanin, fanout)
grey = sum(cell_unit is None for cell_unit in unit)
named = len(cells) - len(unnamed)

# RASTER
scale = WIDTH / die.dx()
height = int(round(die.dy() * scale))
area = numpy.zeros((len(UNITS) + 1, height, WIDTH))
for index, inst in enumerate(cells):
    box = inst.getBBox()
    column = min(WIDTH - 1, int(((box.xMin() + box.xMax()) / 2 - die.xMin()) * scale))
    row = min(height - 1, int((die.yMax() - (box.yMin() + box.yMax()) / 2) * scale))
    layer = len(UNITS) if unit[index] is None else unit[index]
    area[layer, row, column] += box.getDX() * box.getDY() * scale * scale

# Five by five mean, so that a sparse region reads as lighter rather than as speckle
padded = numpy.pad(area, ((0, 0), (2, 2), (2, 2)))
area = sum(padded[:, dy:dy + height, dx:dx + WIDTH] for dy in range(5) for dx in range(5)) / 25.0
colours = numpy.array([colour for _, colour, _ in UNITS] + [OTHER[1]], dtype=float)
total = area.sum(axis=0)
mixed = numpy.einsum("uyx,uc->yxc", area, colours) / numpy.maximum(total, 1e-9)[:, :, None]
alpha = numpy.clip(total / FULL, 0.0, 1.0)[:, :, None]
image = 255.0 * (1.0 - alpha) + mixed * alpha

# Macros in a light fill with a dark outline
for box in macros:
    left = int((box.xMin() - die.xMin()) * scale)
    right = min(WIDTH - 1, int((box.xMax() - die.xMin()) * scale))
    top = int((die.yMax() - box.yMax()) * scale)
    bottom = min(height - 1, int((die.yMax() - box.yMin()) * scale))
    image[top:bottom + 1, left:right + 1] = 235.0
    image[top:bottom + 1, [left, right]] = 40.0
    image[[top, bottom], left:right + 1] = 40.0
image[[0, height - 1], :] = 120.0
image[:, [0, WIDTH - 1]] = 120.0

with tempfile.NamedTemporaryFile(suffix=".ppm", delete=False) as output:
    output.write(f"P6 {WIDTH} {height} 255\n".encode())
    output.write(image.round().astype(numpy.uint8).tobytes())
raster = output.name

# LEGEND
entries = [(label, colour) for label, colour, _ in UNITS] + [OTHER, ("macro", None)]
draw = []
columns = 4
for index, (label, colour) in enumerate(entries):
    x = 12 + (index % columns) * 200
    y = height + 10 + (index // columns) * 20
    fill = "rgb(235,235,235)" if colour is None else "rgb({},{},{})".format(*colour)
    draw += ["-fill", fill, "-stroke", "rgb(40,40,40)" if colour is None else "none",
             "-draw", f"rectangle {x},{y} {x + 14},{y + 12}",
             "-stroke", "none", "-fill", "black", "-annotate", f"+{x + 20}+{y - 1}", label]
canvas = ["-background", "white", "-gravity", "north", "-extent", f"{WIDTH}x{height + LEGEND_HEIGHT}"]
text = ["-gravity", "northwest", "-font", "DejaVu-Sans", "-pointsize", "12"]
subprocess.run(["convert", raster] + canvas + text + draw + ["-colors", "64", "PNG8:" + os.environ["KBMR_IMAGE"]],
               check=True)
os.remove(raster)

print(f"cells {len(cells)}: {named} named, {by_loads} by the cells they drive, {by_drivers} by the cells that drive "
      f"them, {grey} grey; macros {len(macros)}")
