import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
TOLERANCE = 0.06

sys.path.insert(0, os.path.join(ROOT, "flow"))
import size_core  # noqa: E402


def make_settings(path):
    """Plain NAME = value lines of a makefile."""
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def flow_settings():
    settings = make_settings(os.path.join(ROOT, "flow", "flow.mk"))
    settings.update(make_settings(os.path.join(ROOT, "flow", "config.mk")))
    with open(os.path.join(ROOT, "signoff", "kuduro_bmr.limits.toml"), "rb") as limits:
        routing = tomllib.load(limits)["routing"]
    settings["LIMIT_TOP_LAYER"] = routing["top_layer"]
    settings["LIMIT_TOP_SUPPLY_LAYER"] = routing["top_supply_layer"]
    return settings


def domain(name):
    if "smp" in name:
        return "smp"
    if "core" in name:
        return "core"
    return "unknown"


def lane_of(name):
    match = re.match(r"smp_(?:in|out)_data\[(\d+)\]$", name)
    return int(match.group(1)) // 6 if match else None


def judge(facts, settings, synth_area=None):
    failures = []

    def fail(message):
        failures.append(message)

    die_x0, die_y0, die_x1, die_y1 = facts["die"]
    core_x0, core_y0, core_x1, core_y1 = facts["core"]
    die_width = die_x1 - die_x0
    die_height = die_y1 - die_y0
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)

    # OUTLINE
    if abs(die_width / die_height - 1.5) > 0.01:
        fail(f"die is {die_width:.2f} x {die_height:.2f} um, not 3:2 wide")

    # MACROS
    rams = sorted((m for m in facts["macros"] if m["master"] == "fakeram_256x64"), key=lambda m: m["box"][0])
    regfiles = sorted((m for m in facts["macros"] if m["master"] == "fakeregfile_64x64"), key=lambda m: m["box"][0])
    channel = float(settings["FLOW_BANK_CHANNEL"])
    corridor = float(settings["FLOW_CORRIDOR"])
    if len(rams) != 8 or len(regfiles) != 2:
        fail(f"found {len(rams)} fakeram_256x64 and {len(regfiles)} fakeregfile_64x64, expected 8 and 2")
    else:
        for ram in rams:
            if abs(ram["box"][3] - core_y1) > TOLERANCE:
                fail(f"bank macro {ram['name']} does not reach the north edge of the core")
        for bank in range(4):
            left, right = rams[2 * bank], rams[2 * bank + 1]
            if left["orient"] != "MY" or right["orient"] != "R0":
                fail(f"bank pair {left['name']}, {right['name']} is {left['orient']}, {right['orient']}, not MY, R0")
            gap = right["box"][0] - left["box"][2]
            if abs(gap - channel) > TOLERANCE:
                fail(f"bank pair {left['name']}, {right['name']} faces a channel of {gap:.2f} um, not {channel}")
        centre_gap = rams[4]["box"][0] - rams[3]["box"][2]
        if centre_gap < corridor:
            fail(f"centre corridor is {centre_gap:.2f} um, narrower than {corridor}")

        left, right = regfiles
        centre = (core_x0 + core_x1) / 2
        if left["orient"] != "MY" or right["orient"] != "R0":
            fail(f"FIFO pair is {left['orient']}, {right['orient']}, not MY, R0")
        if abs((left["box"][0] + right["box"][2]) / 2 - centre) > 0.5:
            fail("FIFO pair is not at the centre of the core")
        fifo_gap = right["box"][0] - left["box"][2]
        if abs(fifo_gap - float(settings["FLOW_FIFO_CHANNEL"])) > TOLERANCE:
            fail(f"FIFO pair faces a channel of {fifo_gap:.2f} um, not {settings['FLOW_FIFO_CHANNEL']}")

        # Macros stand on the 0.048 um track pitch in y, so the gap may be one pitch off
        bank_bottom = min(ram["box"][1] for ram in rams)
        strip_gap = bank_bottom - max(left["box"][3], right["box"][3])
        if abs(strip_gap - float(settings["FLOW_STRIP_GAP"])) > TOLERANCE:
            fail(f"FIFO pair stands {strip_gap:.2f} um under the bank row, not {settings['FLOW_STRIP_GAP']}")
        if left["box"][3] < core_y1 - float(settings["FLOW_NORTH_HEIGHT"]):
            fail("FIFO pair top lies below the north region")

        # KEEP-OUTS
        soft = [b["box"] for b in facts["blockages"] if b["soft"]]
        channels = [(rams[2 * b]["box"][2], rams[2 * b + 1]["box"][0], rams[2 * b]["box"][1]) for b in range(4)]
        channels.append((left["box"][2], right["box"][0], left["box"][1]))
        for x0, x1, y0 in channels:
            covered = any(b[0] <= x0 + TOLERANCE and b[2] >= x1 - TOLERANCE and b[1] <= y0 + TOLERANCE for b in soft)
            if not covered:
                fail(f"channel from x {x0:.2f} to {x1:.2f} um has no soft blockage")
    if facts["cells_in_halos"]:
        fail(f"{facts['cells_in_halos']} standard cells lie inside macro halos")

    # UTILIZATION
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in facts["macros"])
    target = float(settings["FLOW_UTILIZATION"])
    if synth_area is not None:
        start = 100 * (synth_area + macro_area) / core_area
        # A small design takes the width that the bank row needs, and its utilization falls short of the target
        row_width = 8 * 16.72 + 4 * channel + corridor + 1.5
        width_bound = (core_x1 - core_x0) <= row_width
        if abs(start - target) > 2 and not (start < target and width_bound):
            fail(f"starting utilization is {start:.1f}%, not {target:.0f}%")
        print(f"check_floorplan: starting utilization {start:.1f}%")
    placed = 100 * (facts["cell_area"] + macro_area) / core_area
    print(f"check_floorplan: placed utilization {placed:.1f}% ({facts['cells']} cells)")

    # PINS
    sides = {}
    for pin in facts["pins"]:
        if pin["supply"]:
            continue
        x, y = pin["x"], pin["y"]
        distances = {"west": x - die_x0, "east": die_x1 - x, "south": y - die_y0, "north": die_y1 - y}
        sides[pin["name"]] = (min(distances, key=distances.get), x, y)
    expected = [
        (r"smp_in_.*|clk_smp|rst_smp_n", "west"),
        (r"smp_out_.*", "east"),
        (r"gnt_.*|rpt_.*|clk_core|rst_core_n", "north"),
        (r"scan_.*", "south"),
    ]
    for name, (side, x, y) in sides.items():
        for pattern, wanted in expected:
            if re.fullmatch(pattern, name) and side != wanted:
                fail(f"pin {name} is on the {side} edge, not {wanted}")
        if re.fullmatch(r"gnt_.*|rpt_.*", name) and not die_x0 + die_width / 3 <= x <= die_x1 - die_width / 3:
            fail(f"pin {name} lies outside the middle third of the north edge")
    for prefix in ("smp_in_data", "smp_out_data"):
        lanes = {}
        for name, (side, x, y) in sides.items():
            if name.startswith(prefix + "["):
                lanes.setdefault(lane_of(name), []).append(y)
        if len(lanes) != 44:
            fail(f"{prefix} has {len(lanes)} lanes, not 44")
            continue
        for lane in range(43):
            if max(lanes[lane]) >= min(lanes[lane + 1]):
                fail(f"{prefix} lane {lane} is not south of lane {lane + 1}")

    # ROUTING LAYERS
    layers = {f"M{n}": n for n in range(1, 10)}
    top = settings["LIMIT_TOP_LAYER"]
    lowest = settings.get("MIN_ROUTING_LAYER")
    highest = settings.get("MAX_ROUTING_LAYER")
    if highest != top:
        fail(f"MAX_ROUTING_LAYER is {highest}, not {top}")
    if lowest not in layers or layers[lowest] > layers[top]:
        fail(f"MIN_ROUTING_LAYER is {lowest}, not a layer from M1 to {top}")
        lowest = "M1"
    for pin in facts["pins"]:
        if pin["supply"]:
            if pin["layer"] != settings["LIMIT_TOP_SUPPLY_LAYER"]:
                fail(f"supply pin {pin['name']} is on {pin['layer']}, not {settings['LIMIT_TOP_SUPPLY_LAYER']}")
        elif not layers[lowest] <= layers.get(pin["layer"], 99) <= layers[top]:
            fail(f"pin {pin['name']} is on {pin['layer']}, outside {lowest} to {top}")
    for layer in facts["supply_layers"]:
        if layers.get(layer, 99) > layers[top]:
            fail(f"supply wires on {layer}, above {top}")

    # SCAN CHAINS
    chains = facts["chains"]
    if len(chains) != 16:
        fail(f"found {len(chains)} chains, not 16")
    lengths = {"smp": [], "core": []}
    for chain in chains:
        number = chain["chain"]
        wanted = "smp" if number < 12 else "core"
        if not chain["complete"]:
            fail(f"chain {number} does not reach scan_out[{number}]")
        domains = {domain(clock) for clock in chain["clocks"]}
        if domains != {wanted}:
            fail(f"chain {number} holds registers of {sorted(domains)}, not only clk_{wanted}")
        if any(domain(source) not in ("unknown", wanted) for source in chain["first_sources"]):
            fail(f"chain {number} starts on a synchronizer's first stage")
        if any(domain(source) not in ("unknown", wanted) for source in chain["last_sources"]):
            fail(f"chain {number} ends on a synchronizer's first stage")
        lengths[wanted].append(chain["length"])
    for name, values in lengths.items():
        if values and max(values) - min(values) > 1:
            fail(f"clk_{name} chains are unbalanced, lengths {min(values)} to {max(values)}")
    print("check_floorplan: chain lengths " + " ".join(f"{chain['chain']}:{chain['length']}" for chain in chains))
    stitched = sum(chain["length"] for chain in chains)
    if stitched != facts["scan_flops"]:
        fail(f"chains hold {stitched} of {facts['scan_flops']} scan flops")

    return failures


def synthesized_area(stat):
    cells = size_core.synthesized_cells(stat)
    return sum(area for name, (count, area) in cells.items() if "ASAP7" in name)


def dump(database, facts_path, settings):
    environment = dict(os.environ)
    environment["PLATFORM_DIR"] = os.path.join(FLOW_HOME, "platforms", "asap7")
    environment["CHECK_ODB"] = database
    environment["CHECK_FACTS"] = facts_path
    environment["CHECK_HALO_X"] = settings["MACRO_ROWS_HALO_X"]
    environment["CHECK_HALO_Y"] = settings["MACRO_ROWS_HALO_Y"]
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "dump_floorplan.tcl")
    run = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", script], env=environment,
                         capture_output=True, text=True, timeout=1800)
    if run.returncode != 0 or not os.path.exists(facts_path):
        sys.exit(f"check_floorplan: the dump failed\n{run.stdout[-3000:]}\n{run.stderr[-3000:]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", help="a placed database with its scan chains stitched")
    parser.add_argument("--synth-stat", help="the synthesis report that sized the core")
    parser.add_argument("--facts", help="judge these facts instead of dumping a database")
    parser.add_argument("--synth-area", type=float, help="synthesized cell area for --facts")
    args = parser.parse_args()
    settings = flow_settings()

    if args.facts:
        facts = json.load(open(args.facts))
        synth_area = args.synth_area
    elif args.database and args.synth_stat:
        synth_area = synthesized_area(args.synth_stat)
        with tempfile.TemporaryDirectory() as folder:
            facts_path = os.path.join(folder, "facts.json")
            dump(args.database, facts_path, settings)
            facts = json.load(open(facts_path))
    else:
        parser.error("give --database and --synth-stat, or --facts")

    failures = judge(facts, settings, synth_area)
    for failure in failures:
        print(f"check_floorplan: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
