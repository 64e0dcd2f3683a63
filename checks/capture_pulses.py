import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

from check_result import CheckError, add_outputs, explain, finish, require_icarus
from scan_shift import OUTPUT_PINS, Netlist, cell_models

ROOT = Path(__file__).resolve().parent.parent
NAME = "capture_pulses"
PERIODS = {"clk_smp": 884, "clk_core": 1286}    # functional periods in ps, from the specification
SHIFT_CYCLES = 8                                # as in capture_pulses.sv
TOLERANCE = 1                                   # ps, the simulator's resolution
THREADS = 2
TIMEOUT = 1800
DOMAINS = ("clk_smp", "clk_core")
PORTS = ("clk_smp", "clk_core", "scan_clk", "scan_mode", "scan_en", "scan_capture_sel")
OBSERVED = {"clk_smp": "domain_clock_smp", "clk_core": "domain_clock_core"}
MAX_CELLS = 2000                                # a cone this large has left the controllers
CONSTANT = re.compile(r"1'b[01]")
REGISTER = re.compile(r"^S?DFF\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV)\w*_ASAP7_75t_\w+$")
PIN_BUFFER = re.compile(r"^clkbuf_pin_clk_\w+$")


# NETLIST
def read_netlist(design, database, work):
    """The design's netlist, written by OpenROAD from the database when one is given."""
    if not database:
        return design, ""
    path = work / "netlist.v"
    started = time.monotonic()
    environment = dict(os.environ, SCAN_SHIFT_DB=str(design), SCAN_SHIFT_NETLIST=str(path))
    with open(work / "netlist.log", "w") as output:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", str(THREADS),
                                 str(ROOT / "checks/scan_shift.tcl")], stdout=output, stderr=subprocess.STDOUT,
                                env=environment, timeout=TIMEOUT)
    if result.returncode != 0 or not path.is_file():
        raise CheckError(f"openroad could not write the netlist, see {work / 'netlist.log'}")
    return path, f" written from {design} in {time.monotonic() - started:.0f} s"


# CONTROLLER CONE
def plain(name):
    return name.lstrip("\\")


def controller_cone(netlist):
    """Every cell that the two controller muxes depend on, back to the ports."""
    muxes = {domain: f"\\u_clock_ctrl_{domain[4:]}.u_clock_mux.u_mux" for domain in DOMAINS}
    roots = {}
    for domain, name in muxes.items():
        if name not in netlist.cells:
            raise CheckError(f"no cell {plain(name)} in the netlist")
        roots[domain] = netlist.cells[name][1].get("Y")
        if not roots[domain]:
            raise CheckError(f"{plain(name)} drives no net")

    cone = set()
    pending = list(muxes.values())
    while pending:
        name = pending.pop()
        if name in cone:
            continue
        cone.add(name)
        if len(cone) > MAX_CELLS:
            raise CheckError(f"the controllers depend on more than {MAX_CELLS} cells")
        for pin, net in netlist.cells[name][1].items():
            if pin in OUTPUT_PINS or not net or CONSTANT.fullmatch(net):
                continue
            if net in netlist.driver:
                pending.append(netlist.driver[net][0])
            elif net not in PORTS:
                raise CheckError(f"{plain(name)} pin {pin} is on {plain(net)}, which has no driver")
    return sorted(cone), roots


def escaped(net):
    if net in PORTS or CONSTANT.fullmatch(net):
        return net
    return "\\" + plain(net) + " "


def write_cone(netlist, cone, roots, path):
    """The cone as module clock_controllers, with the mux outputs as its outputs."""
    nets = set()
    statements = []
    for name in cone:
        master, pins = netlist.cells[name]
        nets |= {net for net in pins.values() if net}
        if master == "assign":
            statements.append(f"  assign {escaped(pins['Y'])}= {escaped(pins['A'])};")
            continue
        connections = ", ".join(f".{pin}({escaped(net)})" for pin, net in pins.items())
        statements.append(f"  {master} {escaped(name)}({connections});")
    outputs = [OBSERVED[domain] for domain in DOMAINS]
    lines = [f"module clock_controllers ({', '.join(PORTS + tuple(outputs))});"]
    lines += [f"  input {port};" for port in PORTS]
    lines += [f"  output {port};" for port in outputs]
    lines += [f"  wire {escaped(net)};" for net in sorted(nets) if net not in PORTS and not CONSTANT.fullmatch(net)]
    lines += statements
    lines += [f"  assign {OBSERVED[domain]} = {escaped(roots[domain])};" for domain in DOMAINS]
    lines += ["endmodule", ""]
    path.write_text("\n".join(lines))


def cone_summary(netlist, cone):
    masters = [netlist.cells[name][0] for name in cone]
    registers = sum(bool(REGISTER.match(master)) for master in masters)
    gates = sum(bool(CLOCK_GATE.match(master)) for master in masters)
    buffers = sum(bool(BUFFER.match(master)) for master in masters)
    pin_buffers = sorted(name for name in cone if PIN_BUFFER.match(name))
    return [f"controller cone {len(cone)} cells: {registers} registers, {gates} clock gates, "
            f"{buffers} buffers and inverters, {len(cone) - registers - gates - buffers} other cells",
            f"clock pin buffers in the cone: {', '.join(pin_buffers) or 'none'}"]


# SIMULATION
def simulate(cone_path, model_files, work):
    image = work / "capture.vvp"
    require_icarus()
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "capture_pulses"]
    compiled = subprocess.run(command + [str(path) for path in [ROOT / "checks/capture_pulses.sv", cone_path]
                                         + model_files], capture_output=True, text=True, timeout=TIMEOUT)
    (work / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        raise CheckError(f"iverilog failed, see {work / 'compile.log'}")
    simulated = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=TIMEOUT)
    (work / "simulate.log").write_text(simulated.stdout + simulated.stderr)
    if simulated.returncode != 0 or "CAPTURE done" not in simulated.stdout:
        raise CheckError(f"the simulation did not finish, see {work / 'simulate.log'}")

    events = []
    for line in simulated.stdout.splitlines():
        match = re.fullmatch(r"EVENT (\d+) (\w+) ([01xz])", line)
        if match:
            events.append((int(match.group(1)), match.group(2), match.group(3)))
        elif line != "CAPTURE done" and not re.search(r"\$finish called", line):
            raise CheckError(f"unparsed simulator line: {line}")
    return sorted(events, key=lambda event: event[0])


# WINDOWS
def between(events, name, start, end):
    return [(time, value) for time, signal, value in events if signal == name and start <= time < end]


def shift_window(events, start, end):
    """Both domain clocks must copy scan_clk edge for edge, with nothing between the pulses."""
    expected = between(events, "scan_clk", start, end)
    counts = {}
    good = len(expected) == 2 * SHIFT_CYCLES
    for domain in DOMAINS:
        seen = between(events, domain, start, end)
        counts[domain] = sum(value == "1" for _, value in seen)
        good = good and seen == expected
    return counts, f"{SHIFT_CYCLES} scan_clk pulses", good, ""


def quiet_window(events, start, end):
    counts = {}
    good = True
    for domain in DOMAINS:
        seen = between(events, domain, start, end)
        counts[domain] = sum(value == "1" for _, value in seen)
        good = good and not seen
    return counts, "none", good, ""


def capture_window(events, start, end, selected, pulses):
    period = PERIODS[selected]
    counts = {}
    good = True
    for domain in DOMAINS:
        seen = between(events, domain, start, end)
        counts[domain] = sum(value == "1" for _, value in seen)
        if domain != selected:
            good = good and not seen
    seen = between(events, selected, start, end)
    values = "".join(value for _, value in seen)
    rises = [time for time, value in seen if value == "1"]
    falls = [time for time, value in seen if value == "0"]
    good = good and values == "10" * pulses
    spacings = [later - earlier for earlier, later in zip(rises, rises[1:])]
    widths = [fall - rise for rise, fall in zip(rises, falls)]
    good = good and all(abs(spacing - period) <= TOLERANCE for spacing in spacings)
    good = good and all(abs(width - period // 2) <= TOLERANCE for width in widths)
    detail = f"spacing {','.join(str(spacing) for spacing in spacings) or '-'} ps, " \
             f"high {','.join(str(width) for width in widths) or '-'} ps, " \
             f"first {rises[0] - start if rises else '-'} ps after scan_en fell"
    return counts, f"{pulses} on {selected}, {period} ps apart", good, detail


def analyse(events, pulses):
    rows = []
    spacings = {}
    mode = [(time, value) for time, signal, value in events if signal == "scan_mode"]
    sessions = [(rise, fall) for (rise, rise_value), (fall, fall_value) in zip(mode, mode[1:])
                if rise_value == "1" and fall_value == "0"]
    if len(sessions) != 2:
        raise CheckError(f"{len(sessions)} test mode sessions in the simulation, expected 2")

    for on, off in sessions:
        enable = between(events, "scan_en", on, off)
        if [value for _, value in enable] != ["1", "0", "1"]:
            raise CheckError(f"scan_en sequence {enable} in the session at {on} ps")
        (shift_on, _), (capture_on, _), (shift_again, _) = enable
        select = [value for time, value in between(events, "scan_capture_sel", 0, capture_on)]
        selected = DOMAINS[int(select[-1])] if select and select[-1] in "01" else None
        if selected is None:
            raise CheckError(f"scan_capture_sel unknown at {capture_on} ps")
        scan_rises = [time for time, value in between(events, "scan_clk", on, off) if value == "1"]
        first_shift = min(time for time in scan_rises if time > shift_on)
        second_shift = min(time for time in scan_rises if time > shift_again)

        session = f"capture of {selected}"
        rows.append((session, "shift entry", *quiet_window(events, shift_on, first_shift)))
        rows.append((session, "shift", *shift_window(events, first_shift, capture_on)))
        counts, expected, good, detail = capture_window(events, capture_on, shift_again, selected, pulses)
        rows.append((session, "shift exit and capture", counts, expected, good, detail))
        rows.append((session, "shift entry again", *quiet_window(events, shift_again, second_shift)))
        rows.append((session, "shift again", *shift_window(events, second_shift, off)))
        if good:
            spacings[selected] = detail.split()[1].rstrip(",")

        unknown = [(time, signal) for time, signal, value in events
                   if signal in DOMAINS and value in "xz" and on <= time < off]
        rows.append((session, "unknown values", {domain: sum(signal == domain for _, signal in unknown)
                                                       for domain in DOMAINS}, "none", not unknown, ""))
    return rows, spacings


def extract_and_simulate(design, database, work, pulses):
    started = time.monotonic()
    work.mkdir(parents=True, exist_ok=True)
    netlist_path, origin = read_netlist(design, database, work)
    netlist = Netlist(netlist_path)
    lines = [f"netlist {netlist_path}{origin}"]

    cone, roots = controller_cone(netlist)
    lines += cone_summary(netlist, cone)
    cone_path = work / "clock_controllers.v"
    write_cone(netlist, cone, roots, cone_path)
    model_files, model_names = cell_models(work)
    missing = sorted({netlist.cells[name][0] for name in cone} - model_names - {"assign"})
    if missing:
        raise CheckError(f"no simulation model for {', '.join(missing)}")

    events = simulate(cone_path, model_files, work)
    rows, spacings = analyse(events, pulses)
    lines.append(f"domain clocks observed at the controller mux outputs, simulator icarus with the kit's cell models, "
                 f"{time.monotonic() - started:.0f} s")
    return lines, rows, spacings


def main():
    parser = argparse.ArgumentParser(description="Capture pulses of the two clock controllers in the netlist")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="routed database")
    source.add_argument("--netlist", help="Verilog netlist of kuduro_bmr as OpenROAD writes it")
    parser.add_argument("--pulses", type=int, default=2, help="pulses expected per capture, launch and capture")
    add_outputs(parser, NAME, ROOT / "build/gatesim/capture_pulses")
    arguments = parser.parse_args()

    design = Path(arguments.odb or arguments.netlist).absolute()
    lines = []
    failures = []
    figure = "-"
    try:
        if not design.is_file():
            raise CheckError(f"design not found: {design}")
        lines, rows, spacings = extract_and_simulate(design, bool(arguments.odb), Path(arguments.work).absolute(),
                                                     arguments.pulses)
        lines.append("")
        lines.append(f"{'session':<20} {'window':<22} {'clk_smp':>7} {'clk_core':>8}  {'expected':<30} result")
        for session, window, counts, expected, good, detail in rows:
            result = "pass" if good else "FAIL"
            lines.append(f"{session:<20} {window:<22} {counts['clk_smp']:>7} {counts['clk_core']:>8}  "
                         f"{expected:<30} {result} {detail}".rstrip())
        failed = sum(not row[4] for row in rows)
        figure = "/".join(spacings.get(domain, "-") for domain in DOMAINS)
        if failed:
            failures.append(f"{failed} of {len(rows)} windows fail")
    except Exception as error:
        failures.append(explain(error))

    lines.append("")
    return finish(arguments.result, NAME, lines, figure, failures)


if __name__ == "__main__":
    sys.exit(main())
