import argparse
import os
import sys

from check_result import CheckError, add_outputs, finish, report_text

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NAME = "utilization"

sys.path.insert(0, os.path.join(ROOT, "flow"))
import size_core  # noqa: E402

# The specification's starting utilization and die shape. It gives no tolerance on the utilization, so we allow one
# point either way.
TARGET = 56.0
TOLERANCE = 1.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01

# The final figure counts what the starting one counts: logic cells and macros. Fill, tap and decap cells are
# physical only.
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


def read_report(text):
    facts = {"cells": []}
    total = 0
    for line in text.splitlines():
        fields = line.split()
        try:
            if fields[0] in ("die", "core") and len(fields) == 5:
                facts[fields[0]] = [float(value) for value in fields[1:]]
            elif fields[0] == "die_polygon" and len(fields) % 2 == 1:
                values = [float(value) for value in fields[1:]]
                facts["die_polygon"] = list(zip(values[0::2], values[1::2]))
            elif fields[0] == "cell" and len(fields) == 6:
                area = float(fields[3]) * float(fields[4])
                count = int(fields[5])
                facts["cells"].append((fields[1], fields[2], area, count))
                total += count
            elif fields[0] == "end" and len(fields) == 2:
                facts["end"] = int(fields[1])
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise CheckError(f"unparsed report line: {line!r}")
    for key in ("die", "core", "die_polygon", "end"):
        if key not in facts:
            raise CheckError(f"the report has no {key} line")
    if facts["end"] != total:
        raise CheckError(f"the report lists {total} of {facts['end']} instances")
    for key in ("die", "core"):
        x0, y0, x1, y1 = facts[key]
        if x1 <= x0 or y1 <= y0:
            raise CheckError(f"the {key} area is empty")
    return facts


def synthesized_areas(stat, macro_sizes):
    """Cell and macro area of the synthesized netlist, the way flow/size_core.py takes them."""
    try:
        cells = size_core.synthesized_cells(stat)
    except SystemExit as error:
        raise CheckError(str(error))
    cell_area = sum(area for name, (count, area) in cells.items() if name not in macro_sizes)
    macro_area = sum(count * macro_sizes[name] for name, (count, area) in cells.items() if name in macro_sizes)
    return cell_area, macro_area


def judge(facts, stat):
    body = []
    failures = []

    # OUTLINE
    x0, y0, x1, y1 = facts["die"]
    width, height = x1 - x0, y1 - y0
    corners = {(x0, y0), (x1, y0), (x1, y1), (x0, y1)}
    outline = facts["die_polygon"]
    if len(outline) > 1 and outline[0] == outline[-1]:
        outline = outline[:-1]
    if len(outline) != 4 or set(outline) != corners:
        failures.append(f"die outline is not a rectangle but has {len(outline)} corners")
    body.append(f"die {width:.3f} x {height:.3f} um, west to east over south to north {width / height:.4f}")
    if abs(width / height - ASPECT) > ASPECT_TOLERANCE:
        failures.append(f"die is {width:.3f} x {height:.3f} um, not 3:2 with the long side west to east")

    # STARTING UTILIZATION
    core_x0, core_y0, core_x1, core_y1 = facts["core"]
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    macro_sizes = {master: area for master, kind, area, count in facts["cells"] if kind == "BLOCK"}
    cell_area, macro_area = synthesized_areas(stat, macro_sizes)
    start = 100 * (cell_area + macro_area) / core_area
    body.append(f"core {core_x1 - core_x0:.3f} x {core_y1 - core_y0:.3f} um, {core_area:.1f} um2")
    body.append(f"starting utilization {start:.1f}%: synthesized cells {cell_area:.1f} um2 and macros "
                f"{macro_area:.1f} um2 from {stat}")
    if abs(start - TARGET) > TOLERANCE:
        failures.append(f"starting utilization is {start:.1f}%, not {TARGET:.0f}% within {TOLERANCE:.0f} point")

    # FINAL UTILIZATION
    logic = sum(area * count for master, kind, area, count in facts["cells"]
                if kind != "BLOCK" and not master.startswith(PHYSICAL))
    physical = {prefix: sum(area * count for master, kind, area, count in facts["cells"] if master.startswith(prefix))
                for prefix in PHYSICAL}
    placed_macros = sum(area * count for master, kind, area, count in facts["cells"] if kind == "BLOCK")
    final = 100 * (logic + placed_macros) / core_area
    body.append(f"final utilization {final:.1f}%: standard cells other than fill, tap and decap {logic:.1f} um2, "
                f"macros {placed_macros:.1f} um2")
    with_physical = 100 * (logic + placed_macros + physical["TAPCELL"] + physical["DECAP"]) / core_area
    body.append(f"  with tap and decap cells {with_physical:.1f}%, fill {physical['FILLER']:.1f} um2 not counted")
    return body, f"{start:.1f}%", failures


def main():
    parser = argparse.ArgumentParser(
        usage="%(prog)s (--odb DATABASE | --report REPORT) --synth-stat STAT [--result FILE]",
        description="Starting utilization (56%% within one point), final utilization and the 3:2 rectangular die. "
                    "The figure on the last line is the starting utilization.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="routed database, read through checks/utilization.tcl")
    source.add_argument("--report", help="a report written by checks/utilization.tcl, judged alone")
    parser.add_argument("--synth-stat", required=True, help="synth_stat.txt of the run that built the database")
    add_outputs(parser, NAME, os.path.join(ROOT, "build", "physchecks"))
    args = parser.parse_args()

    body = []
    try:
        text, origin = report_text(NAME, args.odb, args.report, args.work)
        body.append(origin)
        lines, figure, failures = judge(read_report(text), args.synth_stat)
        body += lines
    except Exception as error:
        figure, failures = "-", [str(error)]
    return finish(args.result, NAME, body, figure, failures)


if __name__ == "__main__":
    sys.exit(main())
