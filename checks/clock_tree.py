import argparse
import os
import re
import subprocess
import sys
import time

from check_result import CheckError, add_outputs, finish, openroad

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
NAME = "clock_tree"
DOMAINS = ("clk_smp", "clk_core")

# The specification's limits per fast domain, controller included
INSERTION_LIMIT = 350.0
SKEW_LIMIT = 80.0

# The specification's budget at SS for each segment of the path from the port to a sink
BUDGETS = {"port": 65.0, "controller": 45.0, "trunk": 30.0, "tree": 190.0}

USAGE = """%(prog)s (--odb DATABASE [--spef SPEF] | --reports REPORT...) [--result FILE]

Insertion delay and skew of clk_smp and clk_core in the func mode, at every corner of flow/config.mk, one OpenROAD
session per corner. Wires come from the SPEF when it exists, else they are estimated from a global routing. The
figure on the last line is the worst insertion delay and the worst skew over domains and corners."""


# An arrival in ps, or a dash where the clock has none
ARRIVAL = r"-|-?\d+(\.\d+)?"


def corners():
    for line in open(os.path.join(ROOT, "flow", "config.mk")):
        match = re.match(r"\s*export\s+CORNERS\s*=\s*(.+?)\s*$", line)
        if match:
            return match.group(1).split()
    raise CheckError("flow/config.mk names no CORNERS")


def flow_variables(names, work):
    """Values of the flow's make variables, the platform's library lists resolved."""
    command = ["make", "--no-print-directory", "-f", os.path.join(FLOW_HOME, "Makefile"),
               f"DESIGN_CONFIG={ROOT}/flow/config.mk", f"WORK_HOME={work}/orfs", f"KBMR_ROOT={ROOT}"]
    command += [f"print-{name}" for name in names]
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=120)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"make did not run: {error}")
    values = {}
    for line in run.stdout.splitlines():
        name, _, value = line.partition(": ")
        if name in names:
            values[name] = value.strip()
    missing = [name for name in names if not values.get(name)]
    if run.returncode != 0 or missing:
        raise CheckError(f"the flow's makefiles give no {' '.join(missing) or 'answer'}")
    return values


def measure(odb, spef, work, threads):
    if not os.path.exists(odb):
        raise CheckError(f"no database {odb}")
    os.makedirs(work, exist_ok=True)
    names = [f"{corner.upper()}_LIB_FILES" for corner in corners()]
    names += ["MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER"]
    variables = flow_variables(names, work)

    # One session for each corner, so that no session holds the libraries of two
    reports = []
    times = []
    for corner in corners():
        report = os.path.join(work, f"{NAME}_{corner}.rpt")
        environment = dict(variables, PLATFORM_DIR=os.path.join(FLOW_HOME, "platforms", "asap7"), KBMR_ROOT=ROOT,
                           CLOCK_TREE_ODB=odb, CLOCK_TREE_SPEF=spef, CLOCK_TREE_REPORT=report,
                           CLOCK_TREE_CORNER=corner, CLOCK_TREE_LIBRARIES=variables[f"{corner.upper()}_LIB_FILES"])
        start = time.time()
        openroad(NAME, environment, report, os.path.join(work, f"{NAME}_{corner}.log"), threads, 7200, corner)
        reports.append(report)
        times.append(f"{corner} {time.time() - start:.0f} s")
    return reports, times


def read_report(path):
    facts = {"domains": {}, "ports": {}, "sinks": [], "ahead": [], "macros": [], "traces": {}, "parasitics": None,
             "end": False}
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "corner" and len(fields) == 3 and fields[2].isdigit():
            facts["corner"] = fields[1]
            facts["libraries"] = int(fields[2])
        elif fields[0] == "parasitics" and len(fields) in (2, 3):
            facts["parasitics"] = " ".join(fields[1:])
        elif fields[0] == "domain" and len(fields) == 3:
            facts["domains"][fields[1]] = fields[2]
        elif fields[0] == "port" and len(fields) == 3 and re.fullmatch(ARRIVAL, fields[2]):
            facts["ports"][fields[1]] = fields[2]
        elif fields[0] == "sink" and len(fields) == 6 and re.fullmatch(ARRIVAL, fields[5]):
            facts["sinks"].append(dict(zip(("clock", "kind", "pin", "master", "arrival"), fields[1:])))
        elif fields[0] == "ahead" and len(fields) == 6 and re.fullmatch(ARRIVAL, fields[4]) and fields[5].isdigit():
            facts["ahead"].append(dict(zip(("clock", "pin", "master", "arrival", "partners"), fields[1:])))
        elif fields[0] == "trace" and len(fields) == 5 and fields[2] in ("latest", "earliest") and fields[4].isdigit():
            facts["traces"][(fields[1], fields[2])] = {"sink": fields[3], "count": int(fields[4]), "hops": []}
        elif (fields[0] == "hop" and len(fields) == 11 and (fields[1], fields[2]) in facts["traces"]
              and fields[3].isdigit() and fields[5] in ("port", "input", "output")
              and re.fullmatch(r"-|\d+", fields[7]) and re.fullmatch(ARRIVAL, fields[8])
              and re.fullmatch(r"\d+(\.\d+)?", fields[9]) and re.fullmatch(ARRIVAL, fields[10])):
            facts["traces"][(fields[1], fields[2])]["hops"].append(
                dict(zip(("index", "pin", "role", "master", "fanout", "load", "slew", "arrival"), fields[3:])))
        elif fields[0] == "macro" and len(fields) == 2:
            facts["macros"].append(fields[1])
        elif fields[0] == "end" and len(fields) == 1:
            facts["end"] = True
        else:
            raise CheckError(f"unparsed line in {path}: {line.strip()!r}")
    if "corner" not in facts or facts["parasitics"] is None or not facts["end"]:
        raise CheckError(f"{path} lacks its corner, parasitics or end line")
    return facts


def segments(trace, clock, mux):
    """Stages of a traced clock path, each a row of segment, from, to, master, fanout, load, slew and delay."""
    hops = trace["hops"]
    where = f"the path to {trace['sink']}"
    if not hops or len(hops) != trace["count"] or [int(hop["index"]) for hop in hops] != list(range(len(hops))):
        raise CheckError(f"{where} was not traced ({len(hops)} of {trace['count']} pins)")
    if hops[0]["role"] != "port" or hops[0]["pin"] != clock or hops[-1]["pin"] != trace["sink"]:
        raise CheckError(f"{where} does not run from the port {clock} to the sink")
    missing = [hop["pin"] for hop in hops if hop["arrival"] == "-"]
    if missing:
        raise CheckError(f"{where} has no arrival at {missing[0]}")
    pins = [hop["pin"] for hop in hops]
    controller = mux.rsplit(".u_clock_mux", 1)[0]
    gate, output = f"{controller}.u_icg.u_icg/CLK", f"{mux}/Y"
    if gate not in pins or output not in pins or pins.index(gate) > pins.index(output):
        raise CheckError(f"{where} does not pass {gate} and then {output}")

    def row(segment, start, end, driver):
        delay = float(hops[end]["arrival"]) - float(hops[start]["arrival"])
        return [segment, pins[start], pins[end], driver["master"], driver["fanout"], driver["load"], hops[end]["slew"],
                delay]

    rows = []
    level = 0
    start = 0
    while start < len(hops) - 1:
        hop = hops[start]
        if hop["role"] == "port":
            driver, end = hop, start + 1
        elif hop["role"] == "input" and start + 2 < len(hops) and hops[start + 1]["role"] == "output":
            driver, end = hops[start + 1], start + 2
        else:
            raise CheckError(f"{where} breaks at {hop['pin']}")
        if hops[end]["role"] == "output":
            raise CheckError(f"{where} breaks at {hops[end]['pin']}")

        # The mux's output wire starts the trunk, which runs through single loads to the first branching cell
        if end <= pins.index(gate):
            rows.append(row("port", start, end, driver))
        elif driver["pin"] == output:
            rows.append(row("controller", start, start + 1, dict(driver, fanout="-", load="-")))
            rows.append(row("trunk", start + 1, end, dict(driver, master="wire")))
        elif end <= pins.index(output):
            rows.append(row("controller", start, end, driver))
        elif level == 0 and driver["fanout"] == "1":
            rows.append(row("trunk", start, end, driver))
        else:
            level += 1
            rows.append(row(f"level {level}", start, end, driver))
        start = end
    return rows


def segment_totals(rows):
    totals = {}
    for row in rows:
        name = "tree" if row[0].startswith("level") else row[0]
        totals[name] = totals.get(name, 0.0) + row[7]
    return [(name, totals.get(name, 0.0)) for name in BUDGETS]


def table(header, rows, left):
    """Columns padded to their widest cell, text to the left and the last figures to the right."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = []
    for cells in [header] + rows:
        text = "  ".join(str(cell).ljust(width) if index < left else str(cell).rjust(width)
                         for index, (cell, width) in enumerate(zip(cells, widths)))
        lines.append("  " + text.rstrip())
    return lines


def judge(reports):
    body = []
    failures = []
    worst_insertion = 0.0
    worst_skew = 0.0
    seen = [facts["corner"] for facts in reports]
    if sorted(seen) != sorted(corners()):
        failures.append(f"reports cover corners {' '.join(seen)}, not {' '.join(corners())}")

    body.append(f"{'corner':8}{'domain':10}{'registers':>10}{'macros':>8}{'earliest':>10}{'latest':>10}{'skew':>10}"
                "  (ps)")
    details = []
    segment_rows = []
    for facts in reports:
        corner = facts["corner"]
        if facts["parasitics"] == "global_routing":
            details.append(f"{corner}: {facts['libraries']} libraries, no SPEF, wires estimated from a global routing")
        else:
            details.append(f"{corner}: {facts['libraries']} libraries, wires from {facts['parasitics']}")
        clocked_macros = set()
        for clock in DOMAINS:
            mux = facts["domains"].get(clock, "none")
            if mux == "none":
                failures.append(f"{corner} {clock}: no controller mux found")
                continue
            sinks = [sink for sink in facts["sinks"] if sink["clock"] == clock]
            stops = [sink for sink in sinks if sink["kind"] == "stop"]
            for stop in stops[:5]:
                failures.append(f"{corner} {clock}: the tree reaches {stop['pin']} of {stop['master']}, "
                                "neither a repeater, a clock gate nor a clock pin")
            timed = [sink for sink in sinks if sink["kind"] in ("register", "macro")]
            missing = [sink["pin"] for sink in timed if sink["arrival"] == "-"]
            if missing:
                failures.append(f"{corner} {clock}: {len(missing)} sinks without a propagated arrival, "
                                f"first {missing[0]}")
            # Arrivals count from the edge at the clock port. The delay of the constraints' driving cell into the
            # port's net stays in, as in every timing report.
            port = facts["ports"].get(clock, "-")
            if port == "-":
                failures.append(f"{corner} {clock}: no arrival at the clock port")
                continue
            start = float(port)
            details.append(f"{corner} {clock}: arrivals count from the edge at the port ({start:.1f} ps), "
                           "the port's driving cell included")
            arrivals = [(float(sink["arrival"]) - start, sink["pin"]) for sink in timed if sink["arrival"] != "-"]
            registers = sum(sink["kind"] == "register" for sink in timed)
            macros = [sink["pin"] for sink in timed if sink["kind"] == "macro"]
            clocked_macros |= {pin.rsplit("/", 1)[0] for pin in macros}
            if registers == 0 or not arrivals:
                failures.append(f"{corner} {clock}: no register on the tree below {mux}")
                continue

            earliest, latest = min(arrivals), max(arrivals)
            skew = latest[0] - earliest[0]

            # Segments to the latest and earliest sinks. Only the totals are judged, and a segment over its budget is
            # listed as a finding.
            named = {"latest": latest[1], "earliest": earliest[1]}
            for which, (arrival, _) in (("latest", latest), ("earliest", earliest)):
                trace = facts["traces"].get((clock, which))
                try:
                    if trace is None:
                        raise CheckError(f"the path to the {which} sink was not traced")
                    rows = segments(trace, clock, mux)
                    traced = float(trace["hops"][-1]["arrival"]) - start
                    if abs(traced - arrival) > 0.05:
                        raise CheckError(f"the traced path ends at {traced:.1f} ps, the {which} sink at "
                                         f"{arrival:.1f} ps")
                except CheckError as error:
                    failures.append(f"{corner} {clock}: {error}")
                    continue
                named[which] = trace["sink"]
                segment_rows.append(f"{corner} {clock}, {which} sink {trace['sink']} at {arrival:.1f} ps")
                segment_rows += table(["segment", "from", "to", "master", "fanout", "load fF", "slew ps", "delay ps"],
                                      [row[:7] + [f"{row[7]:.1f}"] for row in rows], 4)
                totals = segment_totals(rows)
                segment_rows += table(["segment", "delay ps", "budget ps"],
                                      [[name, f"{delay:.1f}", f"{BUDGETS[name]:.0f}" if corner == "slow" else "-"]
                                       for name, delay in totals], 1)
                for name, delay in totals:
                    if corner == "slow" and which == "latest" and delay > BUDGETS[name]:
                        details.append(f"{corner} {clock}: {name} {delay:.1f} ps over its budget of "
                                       f"{BUDGETS[name]:.0f} ps")
            worst_insertion = max(worst_insertion, latest[0])
            worst_skew = max(worst_skew, skew)
            body.append(f"{corner:8}{clock:10}{registers:10}{len(macros):8}{earliest[0]:10.1f}{latest[0]:10.1f}"
                        f"{skew:10.1f}")
            details.append(f"{corner} {clock}: latest {named['latest']}, earliest {named['earliest']}")
            if latest[0] > INSERTION_LIMIT:
                failures.append(f"{corner} {clock}: insertion delay {latest[0]:.1f} ps above {INSERTION_LIMIT:.0f} ps")
            if skew > SKEW_LIMIT:
                failures.append(f"{corner} {clock}: skew {skew:.1f} ps above {SKEW_LIMIT:.0f} ps")

            # Registers ahead of the controller's gate, such as its own, stay out of the skew while they exchange no
            # data with the tree's registers
            ahead = [entry for entry in facts["ahead"] if entry["clock"] == clock]
            linked = [entry["pin"] for entry in ahead if entry["partners"] != "0"]
            if linked:
                failures.append(f"{corner} {clock}: registers ahead of the controller exchange data with the tree "
                                f"({len(linked)}, first {linked[0]})")
            times = [float(entry["arrival"]) - start for entry in ahead if entry["arrival"] != "-"]
            if times:
                details.append(f"{corner} {clock}: {len(ahead)} registers ahead of the controller's gate, "
                               f"{min(times):.1f} to {max(times):.1f} ps, out of the skew")
        unclocked = sorted(set(facts["macros"]) - clocked_macros)
        if unclocked:
            failures.append(f"{corner}: macros {' '.join(unclocked[:3])} have no clock pin on a fast domain's tree")
    return body + details + segment_rows, f"{worst_insertion:.0f}ps/{worst_skew:.0f}ps", failures


def main():
    parser = argparse.ArgumentParser(usage=USAGE)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="database with its clock tree")
    source.add_argument("--reports", nargs="+", help="reports written by checks/clock_tree.tcl, judged alone")
    parser.add_argument("--spef", default="", help="parasitics of the database, used when the file exists")
    parser.add_argument("--threads", type=int, default=3)
    add_outputs(parser, NAME, os.path.join(ROOT, "build", "physchecks"))
    args = parser.parse_args()

    body = []
    try:
        if args.odb:
            spef = args.spef if args.spef and os.path.exists(args.spef) else ""
            paths, times = measure(args.odb, spef, args.work, args.threads)
            body.append(f"database {args.odb}, func mode, sessions {', '.join(times)}")
        else:
            paths = args.reports
            body.append(f"reports {' '.join(paths)}")
        lines, figure, failures = judge([read_report(path) for path in paths])
        body += lines
    except Exception as error:
        figure, failures = "-", [str(error)]
    return finish(args.result, NAME, body, figure, failures)


if __name__ == "__main__":
    sys.exit(main())
