import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

from check_result import CheckError, add_outputs, explain, finish, require_icarus

ROOT = Path(__file__).resolve().parent.parent
NAME = "capture_pulses"
PERIODS = {"clk_smp": 884, "clk_core": 1286}    # functional periods in ps, from the specification
SHIFT_CYCLES = 8                                # as in capture_pulses.sv
TOLERANCE = 1                                   # ps, the simulator's resolution
TIMEOUT = 300
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
KIT_FILES = ["asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v"]
DOMAINS = ("clk_smp", "clk_core")


# SIMULATION
def simulate(controller, work):
    work.mkdir(parents=True, exist_ok=True)
    kit = [KIT_MODELS / name for name in KIT_FILES]
    for path in kit + [controller]:
        if not path.is_file():
            raise CheckError(f"missing file {path}")
    sources = [ROOT / "checks/capture_pulses.sv"] + [ROOT / f"rtl/{name}.sv" for name in
                                                     ("kbmr_sync", "kbmr_icg", "kbmr_clock_mux")]
    image = work / "capture.vvp"
    require_icarus()
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "capture_pulses"]
    compiled = subprocess.run(command + [str(path) for path in sources + [controller] + kit], capture_output=True,
                              text=True, timeout=TIMEOUT)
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


def main():
    parser = argparse.ArgumentParser(description="Capture pulses of the two clock controllers")
    parser.add_argument("--pulses", type=int, default=2, help="pulses expected per capture, launch and capture")
    parser.add_argument("--controller", default=str(ROOT / "rtl/kbmr_clock_ctrl.sv"))
    add_outputs(parser, NAME, ROOT / "build/gatesim/capture_pulses")
    arguments = parser.parse_args()

    lines = [f"controller {arguments.controller}, simulator icarus, kit cell models from {KIT_MODELS}", ""]
    failures = []
    figure = "-"
    try:
        events = simulate(Path(arguments.controller), Path(arguments.work))
        rows, spacings = analyse(events, arguments.pulses)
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
