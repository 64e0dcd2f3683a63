import argparse
import re
import subprocess
import sys
from pathlib import Path

from check_result import CheckError, add_outputs, explain, finish

ROOT = Path(__file__).resolve().parent.parent
NAME = "lane_equivalence"
TIMEOUT = 1200
PAIRS = 1 << 24
SOURCES = [ROOT / "checks/lane_equivalence.sv", ROOT / "checks/reference/kbmr_lane_array_release.sv"]


def run(command, log):
    process = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT)
    log.write_text(process.stdout + process.stderr)
    if process.returncode != 0:
        raise CheckError(f"{command[0]} failed with code {process.returncode}, see {log}")
    return process.stdout


# SIMULATION
# Verilator, since the sweep alone is 786,432 words of two 44-lane arrays
def simulate(lane_array, work, random_cycles):
    sources = SOURCES + [lane_array]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        raise CheckError(f"missing {', '.join(missing)}")
    objects = work / "obj"
    run(["verilator", "--binary", "--timing", "-O2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", "lane_equivalence", "-Mdir", str(objects), "-j", "4"] + [str(path) for path in sources],
        work / "compile.log")
    return run([str(objects / "Vlane_equivalence"), f"+random_cycles={random_cycles}"], work / "simulate.log")


def parse(log):
    summary = None
    mismatches = []
    for line in log.splitlines():
        if line.startswith("LANE_EQUIV mismatch"):
            mismatches.append(line.removeprefix("LANE_EQUIV "))
            continue
        match = re.fullmatch(r"LANE_EQUIV sweep (\d+) random (\d+) compared (\d+) mismatches (\d+) pairs (\d+)", line)
        if match:
            summary = [int(value) for value in match.groups()]
            continue
        if not re.match(r"- |\s*$", line):
            raise CheckError(f"unparsed simulator line: {line}")
    if summary is None:
        raise CheckError("the simulation did not finish")
    return summary, mismatches


def main():
    parser = argparse.ArgumentParser(description="Lane array against release 1.3's, word by word")
    parser.add_argument("--lane-array", default=str(ROOT / "rtl/kbmr_lane_array.sv"))
    parser.add_argument("--random-cycles", type=int, default=1000000)
    add_outputs(parser, NAME, ROOT / "build/gatesim/lane_equivalence")
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    lines = []
    failures = []
    figure = "-"
    try:
        lane_array = Path(arguments.lane_array)
        lines.append(f"{lane_array} against {SOURCES[1]}, simulator verilator")
        (sweep, random_words, compared, mismatch_count, pairs), mismatches = parse(
            simulate(lane_array, work, arguments.random_cycles))
        lines += mismatches
        lines.append(f"sweep words {sweep}, random words {random_words}, words compared {compared}")
        lines.append(f"gain and difference pairs in the sweep {pairs} of {PAIRS}")
        lines.append(f"words with a differing output bit {mismatch_count}")
        figure = str(mismatch_count)
        if compared != sweep + random_words:
            failures.append(f"{compared} words compared, {sweep + random_words} driven")
        if pairs != PAIRS:
            failures.append(f"{PAIRS - pairs} gain and difference pairs not reached")
        if mismatch_count:
            failures.append(f"{mismatch_count} words differ")
    except Exception as error:
        failures.append(explain(error))

    lines.append("")
    return finish(arguments.result, NAME, lines, figure, failures)


if __name__ == "__main__":
    sys.exit(main())
