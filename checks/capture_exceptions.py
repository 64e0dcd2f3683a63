import argparse
import os
import re
import subprocess
import sys
import time

from check_result import CheckError, add_outputs, finish, openroad

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
NAME = "capture_exceptions"
KINDS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_disable_timing",
         "set_clock_groups")

USAGE = """%(prog)s (--odb DATABASE [--sdc SDC] | --report REPORT) [--result FILE]

Every timing exception of the capture mode, read from the timer's own copy of the constraints on the database with
the slow libraries, after the tree. Each is listed with the clocks that launch and capture its paths as the timer
resolves its objects. The check fails on an exception whose launching and capturing clocks share a domain."""


def slow_libraries(work):
    """The flow's slow library list, as the platform makefiles resolve it."""
    command = ["make", "--no-print-directory", "-f", os.path.join(FLOW_HOME, "Makefile"),
               f"DESIGN_CONFIG={ROOT}/flow/config.mk", f"WORK_HOME={work}/orfs", f"KBMR_ROOT={ROOT}",
               "print-SLOW_LIB_FILES"]
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=120)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"make did not run: {error}")
    match = re.search(r"^SLOW_LIB_FILES: (.+)$", run.stdout, re.MULTILINE)
    if run.returncode != 0 or not match or not match.group(1).strip():
        raise CheckError("the flow's makefiles give no SLOW_LIB_FILES")
    return match.group(1).strip()


def measure(odb, sdc, work, threads):
    for path, what in ((odb, "database"), (sdc, "constraint file")):
        if not os.path.exists(path):
            raise CheckError(f"no {what} {path}")
    os.makedirs(work, exist_ok=True)
    report = os.path.join(work, f"{NAME}.rpt")
    environment = {"PLATFORM_DIR": os.path.join(FLOW_HOME, "platforms", "asap7"),
                   "CAPTURE_EXCEPTIONS_LIBRARIES": slow_libraries(work), "CAPTURE_EXCEPTIONS_ODB": odb,
                   "CAPTURE_EXCEPTIONS_SDC": os.path.abspath(sdc), "CAPTURE_EXCEPTIONS_REPORT": report}
    start = time.time()
    openroad(NAME, environment, report, os.path.join(work, f"{NAME}.log"), threads, 600)
    return report, f"database {odb}, constraints {sdc}, read in {time.time() - start:.0f} s"


def read_report(path):
    facts = {"domains": {}, "cases": [], "exceptions": [], "end": None}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields == [""]:
            continue
        if fields[0] == "clock" and len(fields) == 3 and fields[1] and fields[2]:
            facts["domains"][fields[1]] = fields[2]
        elif fields[0] == "case" and len(fields) == 3 and fields[2] in ("0", "1", "rising", "falling"):
            facts["cases"].append((fields[1], fields[2]))
        elif fields[0] == "exception" and len(fields) == 5 and fields[1] in KINDS and fields[2] and fields[3]:
            facts["exceptions"].append({"kind": fields[1], "launch": fields[2].split(), "capture": fields[3].split(),
                                        "text": fields[4]})
        elif fields[0] == "end" and len(fields) == 2 and fields[1].isdigit():
            facts["end"] = int(fields[1])
        else:
            raise CheckError(f"unparsed line in {path}: {line.strip()!r}")
    if facts["end"] is None:
        raise CheckError(f"{path} has no end line")
    if facts["end"] != len(facts["exceptions"]):
        raise CheckError(f"{path} lists {len(facts['exceptions'])} of {facts['end']} exceptions")
    return facts


def judge(facts):
    body = []
    failures = []
    domains = facts["domains"]
    if not domains:
        failures.append("the capture mode has no clock")

    def domain(clock):
        if clock == "none":
            return None
        if clock not in domains:
            raise CheckError(f"clock {clock} of an exception is not among the mode's clocks")
        return domains[clock]

    body.append(f"clocks: {', '.join(f'{clock} ({domains[clock]})' for clock in sorted(domains))}")
    body.append(f"case analysis: {len(facts['cases'])} pins and ports, "
                f"{' '.join(sorted(f'{name}={value}' for name, value in facts['cases'])[:8])}"
                f"{' ...' if len(facts['cases']) > 8 else ''}")
    width = max([len(" ".join(exception["launch"] + exception["capture"])) for exception in facts["exceptions"]] +
                [len("launch capture")]) + 2
    body.append(f"{'launch / capture':{width + 2}}exception")
    inside = []
    for exception in facts["exceptions"]:
        launch = {domain(clock) for clock in exception["launch"]} - {None}
        capture = {domain(clock) for clock in exception["capture"]} - {None}
        shared = sorted(launch & capture)
        mark = f"  INSIDE {' '.join(shared)}" if shared else ""
        clocks = f"{' '.join(exception['launch'])} / {' '.join(exception['capture'])}"
        body.append(f"{clocks:{width + 2}}{exception['text']}{mark}")
        if shared:
            inside.append(f"{exception['text']} inside {' '.join(shared)}")
    if inside:
        failures.append(f"{len(inside)} exceptions remove paths inside one clock domain, first {inside[0]}")
    return body, f"{len(facts['exceptions'])}_exceptions", failures


def main():
    parser = argparse.ArgumentParser(usage=USAGE, description="Capture-mode timing exceptions and their clocks.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="placed or final database")
    source.add_argument("--report", help="a report written by checks/capture_exceptions.tcl, judged alone")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "kuduro_bmr.sdc"))
    parser.add_argument("--threads", type=int, default=2)
    add_outputs(parser, NAME, os.path.join(ROOT, "build", "physchecks"))
    args = parser.parse_args()

    body = []
    try:
        if args.odb:
            report, origin = measure(args.odb, args.sdc, args.work, args.threads)
        else:
            report, origin = args.report, f"report {args.report}"
        body.append(origin)
        lines, figure, failures = judge(read_report(report))
        body += lines
    except Exception as error:
        figure, failures = "-", [str(error)]
    return finish(args.result, NAME, body, figure, failures)


if __name__ == "__main__":
    sys.exit(main())
