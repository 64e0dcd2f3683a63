import argparse
import os
import re
import sys

from check_result import CheckError, add_outputs, finish, report_text

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NAME = "slvt_share"

# The specification's limit, in percent of the standard cells
LIMIT = 28.0

# Every standard cell instance counts except fill, tap and decap cells, which are physical only and are placed in
# every threshold voltage by the fill step. Macros are no standard cells.
EXCLUDED = {"fill": "FILLER", "decap": "DECAP", "tap": "TAPCELL"}
THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def judge(text):
    body = []
    failures = []
    threshold_counts = {label: 0 for label in THRESHOLDS.values()}
    excluded_counts = {kind: 0 for kind in EXCLUDED}
    macros = 0
    total = 0
    expected = None

    for line in text.splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == "cell" and fields[3].isdigit():
            master, kind, count = fields[1], fields[2], int(fields[3])
        elif len(fields) == 2 and fields[0] == "end" and fields[1].isdigit():
            expected = int(fields[1])
            continue
        else:
            raise CheckError(f"unparsed report line: {line!r}")
        total += count

        if kind == "BLOCK":
            macros += count
            continue
        excluded = [name for name, prefix in EXCLUDED.items() if master.startswith(prefix)]
        if excluded:
            excluded_counts[excluded[0]] += count
            continue
        match = re.fullmatch(r".+_ASAP7_75t_(L|R|SL)", master)
        if not match:
            failures.append(f"master {master} has no known threshold voltage")
            continue
        threshold_counts[THRESHOLDS[match.group(1)]] += count

    if expected is None:
        raise CheckError("the report has no end line")
    if expected != total:
        raise CheckError(f"the report lists {total} of {expected} instances")

    # SHARE
    counted = sum(threshold_counts.values())
    if counted == 0:
        raise CheckError("no standard cells counted")
    share = 100 * threshold_counts["SLVT"] / counted
    body.append(f"standard cells counted {counted}")
    for label, count in threshold_counts.items():
        body.append(f"  {label:5} {count:8} {100 * count / counted:5.1f}%")
    left_out = ", ".join(f"{kind} {count}" for kind, count in excluded_counts.items())
    body.append(f"left out: {left_out}, macros {macros}")
    if share > LIMIT:
        failures.append(f"SLVT is {share:.1f}% of the standard cells, above {LIMIT:.0f}%")
    return body, f"{share:.1f}%", failures


def main():
    parser = argparse.ArgumentParser(
        usage="%(prog)s (--odb DATABASE | --report REPORT) [--result FILE]",
        description="Share of SLVT cells among the standard cells of a database, against 28%.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="database to count, through checks/slvt_share.tcl")
    source.add_argument("--report", help="a count written by checks/slvt_share.tcl, judged alone")
    add_outputs(parser, NAME, os.path.join(ROOT, "build", "physchecks"))
    args = parser.parse_args()

    body = []
    try:
        text, origin = report_text(NAME, args.odb, args.report, args.work, "counted")
        body.append(origin)
        lines, figure, failures = judge(text)
        body += lines
    except Exception as error:
        figure, failures = "-", [str(error)]
    return finish(args.result, NAME, body, figure, failures)


if __name__ == "__main__":
    sys.exit(main())
