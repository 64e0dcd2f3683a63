#!/usr/bin/env python3

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import tempfile

CORNERS = ("slow", "fast")
CLOCKS = {"func": ("clk_smp", "clk_core"), "capture": ("clk_smp", "clk_core"), "shift": ("scan_clk",)}
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
TOOLS = os.path.dirname(os.path.abspath(__file__))

# Arcs taken per clock, the worst of each kind
SETUP_COUNT = 3
HOLD_COUNT = 2
OUTPUT_COUNT = 3

GROUP = re.compile(r'^(\w+)\s*\((.*)\)\s*\{$')
ATTRIBUTE = re.compile(r'^(\w+)\s*:\s*(.*?)\s*;?$')
COMPLEX = re.compile(r'^(\w+)\s*\((.*)\)\s*;$')


class ArcError(Exception):
    pass


def parse_liberty(path):
    """Pins of the model's one cell, each with its capacitance and timing groups."""
    pins = {}
    stack = []
    pin = timing = table = None
    with open(path) as text:
        for number, raw in enumerate(text, 1):
            line = raw.strip()
            if not line:
                continue
            group = GROUP.match(line)
            if group:
                kind, name = group.group(1), group.group(2).strip('" ')
                stack.append(kind)
                if kind == "pin":
                    pin = pins.setdefault(name, {"timing": []})
                elif kind == "timing" and pin is not None:
                    timing = {}
                    pin["timing"].append(timing)
                elif timing is not None:
                    table = timing.setdefault(kind, {})
                continue
            if line == "}":
                if not stack:
                    raise ArcError(f"{path}:{number}: unbalanced brace")
                kind = stack.pop()
                if kind == "pin":
                    pin = None
                elif kind == "timing":
                    timing = None
                elif table is not None and timing is not None:
                    table = None
                continue
            simple = COMPLEX.match(line)
            if simple:
                if table is not None:
                    numbers = [float(value) for value in simple.group(2).strip('"').split(",")]
                    table[simple.group(1)] = numbers
                continue
            attribute = ATTRIBUTE.match(line)
            if attribute:
                key, value = attribute.group(1), attribute.group(2).strip('"')
                if timing is not None and table is None:
                    timing[key] = value
                elif pin is not None and timing is None:
                    pin[key] = value
                continue
            raise ArcError(f"{path}:{number}: unparsed line: {line}")
    if stack:
        raise ArcError(f"{path}: {len(stack)} groups left open")
    return pins


def table_value(table, load):
    """A scalar table's value, or a load table's by linear interpolation."""
    values = table.get("values")
    if not values:
        raise ArcError("timing table without values")
    if len(values) == 1:
        return values[0]
    index = table.get("index_1")
    if not index or len(index) != len(values):
        raise ArcError("load table without a matching index")
    for position in range(len(index) - 1):
        low, high = index[position], index[position + 1]
        if load <= high or position == len(index) - 2:
            fraction = (load - low) / (high - low)
            return values[position] + fraction * (values[position + 1] - values[position])
    raise ArcError("empty load index")


def model_arcs(pins, clock, kind, loads):
    """{port: value in ps} for one clock and one kind of arc, the worse of rise and fall."""
    timing_type = {"setup": "setup_rising", "hold": "hold_rising", "output": "rising_edge"}[kind]
    groups = ("rise_constraint", "fall_constraint") if kind != "output" else ("cell_rise", "cell_fall")
    found = {}
    for name, pin in pins.items():
        if name.startswith("rst_"):
            continue
        for timing in pin["timing"]:
            if timing.get("related_pin") != clock or timing.get("timing_type") != timing_type:
                continue
            load = loads.get(name, 0.0) if kind == "output" else 0.0
            if kind == "output" and name not in loads:
                raise ArcError(f"no set_load for output {name} in the constraints")
            found[name] = max(table_value(timing[group], load) for group in groups)
    return found


def worst(arcs, count, what):
    if len(arcs) < count:
        raise ArcError(f"{what}: {len(arcs)} arcs in the model, {count} wanted")
    return sorted(arcs, key=lambda port: (-arcs[port], port))[:count]


def port_loads(sdc):
    loads = {}
    pattern = re.compile(r'^set_load -pin_load (\S+) \[get_ports \{(.+)\}\]$')
    with open(sdc) as text:
        for line in text:
            match = pattern.match(line.strip())
            if match:
                loads[match.group(2)] = float(match.group(1))
    return loads


def flat_constraints(sdc, path):
    """The model's constraints without port delays, which the comparison sets port by port."""
    kept = 0
    with open(sdc) as source, open(path, "w") as target:
        for line in source:
            if line.startswith(("set_input_delay", "set_output_delay")):
                continue
            target.write(line)
            kept += 1
    return kept


def run_flat(views, mode, corner, requests, workdir):
    sdc = os.path.join(workdir, f"flat_{mode}.sdc")
    request_file = os.path.join(workdir, f"requests_{mode}_{corner}.txt")
    with open(request_file, "w") as text:
        for request in requests:
            text.write(" ".join(request) + "\n")
    environment = dict(os.environ,
                       ARCS_CORNER=corner,
                       ARCS_PLATFORM=PLATFORM,
                       ARCS_NETLIST=os.path.join(views, "kuduro_bmr.v"),
                       ARCS_SPEF=os.path.join(views, "spef", f"kuduro_bmr_{corner}.spef"),
                       ARCS_SDC=sdc,
                       ARCS_REQUESTS=request_file)
    log = os.path.join(workdir, f"flat_{mode}_{corner}.log")
    with open(log, "w") as output:
        status = subprocess.run(["sta", "-no_splash", "-threads", "1", "-exit",
                                 os.path.join(TOOLS, "handoff_arcs.tcl")],
                                env=environment, stdout=output, stderr=subprocess.STDOUT, timeout=3600)
    results = {}
    unannotated = []
    listing = False
    with open(log) as text:
        for line in text:
            fields = line.split()
            if fields[:1] == ["ARC"] and len(fields) == 8:
                results[tuple(fields[1:5])] = (float(fields[5]), float(fields[6]), fields[7])
            if re.match(r"^Found \d+ unannotated drivers", line):
                listing = True
                continue
            if line.startswith("Found"):
                listing = False
                if "partially" in line and not line.startswith("Found 0 "):
                    raise ArcError(f"{log}: {line.strip()}")
                continue
            if listing and len(fields) == 1:
                unannotated.append(fields[0])
            if re.match(r"^(Error|\[ERROR)", line):
                raise ArcError(f"{log}: {line.strip()}")
    if status.returncode != 0:
        raise ArcError(f"sta stopped with status {status.returncode}, see {log}")
    missing = [request for request in requests if tuple(request) not in results]
    if missing:
        raise ArcError(f"{log}: no flat value for {missing}")
    return results, unannotated


def check_models(views, modes, ports):
    """Every model is read by OpenSTA, and its pins are the netlist's ports and the two supplies."""
    script = []
    for mode in modes:
        for corner in CORNERS:
            library = f"kuduro_bmr_{mode}_{corner}"
            script.append(f"read_liberty {os.path.join(views, 'lib', library + '.lib')}")
            script.append(f"puts \"CELL {library} [llength [get_lib_cells {library}/kuduro_bmr]]\"")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as text:
        text.write("\n".join(script) + "\n")
    try:
        output = subprocess.run(["sta", "-no_splash", "-threads", "1", "-exit", text.name],
                                capture_output=True, text=True, timeout=600)
    finally:
        os.unlink(text.name)
    cells = dict(line.split()[1:3] for line in output.stdout.splitlines() if line.startswith("CELL "))
    if output.returncode != 0 or re.search(r"^Error", output.stdout + output.stderr, re.M):
        raise ArcError(f"OpenSTA could not read the models:\n{output.stdout}{output.stderr}")
    models = {}
    for mode in modes:
        for corner in CORNERS:
            library = f"kuduro_bmr_{mode}_{corner}"
            if cells.get(library) != "1":
                raise ArcError(f"{library}: OpenSTA finds no cell kuduro_bmr")
            pins = parse_liberty(os.path.join(views, "lib", f"{library}.lib"))
            if set(pins) - {"VDD", "VSS"} != ports:
                difference = sorted((set(pins) - {"VDD", "VSS"}) ^ ports)
                raise ArcError(f"{library}: pins and netlist ports differ in {difference[:8]}")
            models[(mode, corner)] = pins
    return models


def check_unannotated(netlist, drivers):
    """A driver without parasitics is accepted only where its output pin is left open in the netlist."""
    with open(netlist) as text:
        source = text.read()
    for driver in sorted(drivers):
        instance, _, pin = driver.rpartition("/")
        name = re.escape(instance if re.match(r"^[\w$]+$", instance) else "\\" + instance + " ")
        match = re.search(r"^\s*\S+\s+" + name + r"\s*\((.*?)\);", source, re.M | re.S)
        if not match:
            raise ArcError(f"unannotated driver {driver}: no instance {instance} in the netlist")
        if f".{pin}(" in match.group(1):
            raise ArcError(f"unannotated driver {driver} drives a net that the SPEF leaves out")


def netlist_ports(netlist):
    """Port bits of the top module, from its declarations."""
    ports = set()
    declaration = re.compile(r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);')
    with open(netlist) as text:
        inside = False
        for line in text:
            if line.startswith("module kuduro_bmr"):
                inside = True
            elif inside and line.startswith("endmodule"):
                break
            elif inside:
                match = declaration.match(line)
                if not match:
                    continue
                for name in match.group(4).split(","):
                    name = name.strip()
                    if match.group(2) is None:
                        ports.add(name)
                        continue
                    low, high = sorted((int(match.group(2)), int(match.group(3))))
                    ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
    if not ports:
        raise ArcError(f"{netlist}: no ports of kuduro_bmr")
    return ports


def main():
    parser = argparse.ArgumentParser(
        description="Compare port arcs of the hand-off timing models with flat timing of their netlist and SPEF.")
    parser.add_argument("views", help="hand-off folder, as make handoff writes it")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"], choices=sorted(CLOCKS))
    parser.add_argument("--output", required=True, help="reStructuredText table")
    parser.add_argument("--run", help="run named under the table")
    parser.add_argument("--jobs", type=int, default=1, help="OpenSTA sessions side by side, one thread each")
    arguments = parser.parse_args()
    views = arguments.views

    needed = ["kuduro_bmr.gds", "kuduro_bmr.lef", "kuduro_bmr.v"]
    needed += [f"spef/kuduro_bmr_{corner}.spef" for corner in CORNERS]
    needed += [f"sdc/kuduro_bmr_{mode}.sdc" for mode in CLOCKS]
    needed += [f"models/kuduro_bmr_{mode}.sdc" for mode in CLOCKS]
    needed += [f"lib/kuduro_bmr_{mode}_{corner}.lib" for mode in CLOCKS for corner in CORNERS]
    for name in needed:
        path = os.path.join(views, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise ArcError(f"view {path} is missing or empty")
    all_models = check_models(views, list(CLOCKS), netlist_ports(os.path.join(views, "kuduro_bmr.v")))

    # ARCS FROM THE MODELS
    rows = []
    requests = {(mode, corner): [] for mode in arguments.modes for corner in CORNERS}
    for mode in arguments.modes:
        sdc = os.path.join(views, "models", f"kuduro_bmr_{mode}.sdc")
        loads = port_loads(sdc)
        models = {corner: all_models[(mode, corner)] for corner in CORNERS}
        for clock in CLOCKS[mode]:
            clock_pin = models["slow"].get(clock)
            if not clock_pin or float(clock_pin.get("capacitance", 0)) <= 0:
                raise ArcError(f"{mode}: clock pin {clock} without input capacitance")
            chosen = [("setup", "slow", "max", port) for port in
                      worst(model_arcs(models["slow"], clock, "setup", loads), SETUP_COUNT, f"{mode} {clock} setup")]
            chosen += [("hold", "fast", "min", port) for port in
                       worst(model_arcs(models["fast"], clock, "hold", loads), HOLD_COUNT, f"{mode} {clock} hold")]
            outputs = worst(model_arcs(models["slow"], clock, "output", loads), OUTPUT_COUNT, f"{mode} {clock} output")
            chosen += [("output", "slow", "max", port) for port in outputs]
            chosen += [("output", "fast", "min", port) for port in outputs]
            for arc, corner, side, port in chosen:
                values = model_arcs(models[corner], clock, arc, loads)
                if port not in values:
                    raise ArcError(f"{mode} {corner}: no {arc} arc between {port} and {clock}")
                rows.append({"mode": mode, "clock": clock, "arc": arc, "corner": corner, "side": side,
                             "port": port, "model": values[port]})
                requests[(mode, corner)].append((arc, port, clock, side))

    # FLAT TIMING
    workdir = os.path.join(os.path.dirname(os.path.abspath(arguments.output)), "arcs")
    os.makedirs(workdir, exist_ok=True)
    for mode in arguments.modes:
        if not flat_constraints(os.path.join(views, "models", f"kuduro_bmr_{mode}.sdc"),
                                os.path.join(workdir, f"flat_{mode}.sdc")):
            raise ArcError(f"{mode}: empty constraints")
    flat = {}
    unannotated = set()
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        futures = {key: pool.submit(run_flat, views, key[0], key[1], value, workdir)
                   for key, value in requests.items()}
        for key, future in futures.items():
            flat[key], drivers = future.result()
            unannotated.update(drivers)
    check_unannotated(os.path.join(views, "kuduro_bmr.v"), unannotated)

    # TABLE
    columns = ("Mode", "Clock", "Arc", "Corner", "Port", "Model", "Flat", "Difference", "Flat with OCV", "Difference")
    lines = []
    for row in rows:
        nominal, derated, _ = flat[(row["mode"], row["corner"])][(row["arc"], row["port"], row["clock"], row["side"])]
        arc = {"setup": "setup", "hold": "hold", "output": "clock to output"}[row["arc"]]
        corner = {"slow": "SS", "fast": "FF"}[row["corner"]]
        lines.append((row["mode"], row["clock"], arc, corner, f"``{row['port']}``", f"{row['model']:.1f}",
                      f"{nominal:.1f}", f"{round(row['model'] - nominal, 1) + 0.0:+.1f}", f"{derated:.1f}",
                      f"{round(row['model'] - derated, 1) + 0.0:+.1f}"))
    widths = [max(len(columns[index]), *(len(line[index]) for line in lines)) for index in range(len(columns))]
    rule = " ".join("=" * width for width in widths)
    table = [rule, " ".join(name.ljust(width) for name, width in zip(columns, widths)).rstrip(), rule]
    table += [" ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
    table.append(rule)
    with open(arguments.output, "w") as text:
        text.write("\n".join(table) + "\n")
        if arguments.run:
            text.write(f"\nValues in ps from the views of {arguments.run}, written by tools/handoff_arcs.py.\n")
    print(f"handoff_arcs: SPEF read back, {len(unannotated)} drivers without parasitics, each with its output open")
    print(f"handoff_arcs: {len(rows)} arcs of {' '.join(arguments.modes)} compared, table in {arguments.output}")


if __name__ == "__main__":
    try:
        main()
    except (ArcError, OSError, subprocess.SubprocessError) as error:
        print(f"handoff_arcs: {error}", file=sys.stderr)
        sys.exit(1)
