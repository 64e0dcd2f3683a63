import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

from check_result import CheckError, add_outputs, explain, finish

ROOT = Path(__file__).resolve().parent.parent
NAME = "rtl_cosim"
HARNESS = ROOT / "checks/rtl_cosim.sv"
SEQUENTIAL_MODELS = ROOT / "checks/rtl_cosim_cells.sv"
OUTPUTS = ("smp_out_valid", "smp_out_data", "smp_out_start", "smp_out_start_lane", "smp_out_onu_id", "gnt_ready",
           "rpt_valid", "rpt_data")
THREADS = 3
BUILD_TIMEOUT = 3600
RUN_TIMEOUT = 900
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
CELL = re.compile(r"^(\s*)(\w+_ASAP7_75t_)(R|L|SL)(\s)", re.M)
FIRST_SHOWN = 20


def run(command, log, timeout, cwd=None):
    with open(log, "w") as output:
        process = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
    if process.returncode != 0:
        raise CheckError(f"{Path(command[0]).name} failed with code {process.returncode}, see {log}")
    return log.read_text()


# NETLIST
# The kit models name every cell _R. The netlist's _L and _SL cells have the same functions, so the copy in the work
# folder takes the _R names, and its modules get a _gate suffix to stand beside the RTL's.
def gate_netlist(netlist, work, model_names):
    text = netlist.read_text()
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if "kuduro_bmr" not in modules:
        raise CheckError(f"no module kuduro_bmr in {netlist}")
    for module in modules:
        text = re.sub(rf"^(\s*(?:module\s+)?){module}(?=[\s(])", rf"\g<1>{module}_gate", text, flags=re.M)
    text = CELL.sub(r"\1\2R\4", text)

    masters = set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.M))
    masters -= {"module", "input", "output", "inout", "wire", "assign"} | {f"{module}_gate" for module in modules}
    missing = sorted(masters - model_names)
    if missing:
        raise CheckError(f"no simulation model for {', '.join(missing)}")
    copy = work / "gate.v"
    copy.write_text(text)
    cells = len(re.findall(r"^\s*\w+_ASAP7_75t_R\s", text, re.M))
    return copy, cells


# The kit's models for logic, and nonblocking ones for its flops and clock gates. Verilator evaluates the kit's UDP
# flops as logic, so the second flop of a reset synchronizer took the first one's new value on the same edge. The
# kit's dff.v has the plain flops, checks/rtl_cosim_cells.sv the others, and a latch cell has no model.
def kit_models():
    files = [path for path in sorted(KIT_MODELS.glob("asap7sc7p5t_*.v")) if "_SEQ_" not in path.name]
    files += [KIT_MODELS / "dff.v", KIT_MODELS / "empty.v", SEQUENTIAL_MODELS]
    missing = [str(path) for path in files if not path.is_file()]
    if len(files) < 7 or missing:
        raise CheckError(f"cell models not found: {', '.join(missing) or KIT_MODELS}")
    names = set()
    for path in files:
        names |= set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
        names |= set(re.findall(r"^`\w+\((\w+_ASAP7_75t_R)\b", path.read_text(), re.M))
    return files, names


# BUILD
def build(design_root, netlist, work):
    design = json.loads((design_root / "design.json").read_text())
    bench = design["bench"]
    sources = [design_root / name for name in design["files"] + bench["files"]]
    macros = sorted((design_root / "rtl/macros").glob("*.sv"))
    kit, model_names = kit_models()
    model_names |= {path.stem for path in macros}
    gate, cells = gate_netlist(netlist, work, model_names)
    files = sources + macros + kit + [gate, HARNESS]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise CheckError(f"missing {', '.join(missing)}")

    # The C++ of a final netlist is about 280 MB. At -O1 in twelve groups run 21's built in 453 s, against 1335 s at
    # Verilator's -Os in three groups, and its runs were no slower.
    objects = work / "obj"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
               "--timescale", bench.get("timescale", "1ns/1ps"), "--top-module", "rtl_cosim", "-Mdir", str(objects),
               "-j", str(THREADS), "--output-groups", "12", "-MAKEFLAGS", "OPT_FAST=-O1"]
    command += [str(path) for path in files]
    run(command, work / "build.log", BUILD_TIMEOUT)
    period = f"+period_ns={design['clocks'][0]['period_ns']}"
    return objects / "Vrtl_cosim", [entry.split() + [period] for entry in bench["plusargs"]], cells


# SIMULATION
# Three runs at a time, each in the project root, where the bench finds its cases
def simulate(binary, design_root, runs, work):
    pending = list(enumerate(runs))
    active = []
    logs = [work / f"run_{index:02d}.log" for index in range(len(runs))]
    while pending or active:
        while pending and len(active) < THREADS:
            index, plusargs = pending.pop(0)
            output = open(logs[index], "w")
            process = subprocess.Popen([str(binary)] + plusargs, stdout=output, stderr=subprocess.STDOUT,
                                       cwd=design_root)
            active.append((index, process, output, time.monotonic()))
        time.sleep(0.2)
        for entry in list(active):
            index, process, output, started = entry
            late = time.monotonic() - started > RUN_TIMEOUT
            if process.poll() is None and not late:
                continue
            active.remove(entry)
            problem = f"timed out after {RUN_TIMEOUT} s" if late else f"ended with code {process.returncode}"
            if late or process.returncode != 0:
                for _, other, other_output, _ in active + [entry]:
                    other.kill()
                    other.wait()
                    other_output.close()
                raise CheckError(f"run {' '.join(runs[index][:-1])} {problem}, see {logs[index]}")
            output.close()
    return [log.read_text() for log in logs]


def parse(log, name):
    result = {"differences": [], "scan": "", "edges": None, "outputs": {}, "done": False}
    verdicts = []
    for line in log.splitlines():
        if line.startswith(("note:", "FIGURE ", "- ")) or not line.strip():
            continue

        # Verilator prints a $display whose format is a concatenation as the string's value in decimal
        if re.fullmatch(r"[\d ]+", line):
            continue
        if line.startswith("BENCH "):
            verdicts.append(line.removeprefix("BENCH "))
            continue
        match = re.fullmatch(r"COSIM differ (\S+) ns (\w+) (\w+) rtl (\w+) gate (\w+)", line)
        if match:
            result["differences"].append(match.groups())
            continue
        match = re.fullmatch(r"COSIM edges clk_smp (\d+) (\d+) clk_core (\d+) (\d+)", line)
        if match:
            result["edges"] = [int(value) for value in match.groups()]
            continue
        match = re.fullmatch(r"COSIM output (\w+) compared (\d+) differing (\d+) first (\S+)", line)
        if match:
            result["outputs"][match.group(1)] = (int(match.group(2)), int(match.group(3)), match.group(4))
            continue
        match = re.fullmatch(r"COSIM scan (held|raised at \S+ ns)", line)
        if match:
            result["scan"] = match.group(1)
            continue
        if line == "COSIM done":
            result["done"] = True
            continue
        raise CheckError(f"unparsed line in run {name}: {line}")

    failed = [verdict for verdict in verdicts if verdict.startswith("FAIL")]
    result["bench"] = failed[0] if failed else "PASS" if "PASS" in verdicts else ""
    if not result["done"] or result["edges"] is None or sorted(result["outputs"]) != sorted(OUTPUTS):
        raise CheckError(f"run {name} did not finish")
    return result


def check(design_root, netlist, work):
    lines = [f"RTL and bench of {design_root}", f"netlist {netlist}"]
    started = time.monotonic()
    binary, runs, cells = build(design_root, netlist, work)
    built = time.monotonic()
    lines.append(f"simulator verilator, {cells} cells, built in {built - started:.0f} s")

    logs = simulate(binary, design_root, runs, work)
    lines.append(f"{len(runs)} runs in {time.monotonic() - built:.0f} s")
    lines.append("")
    lines.append(f"{'run':<22} {'clk_smp':>8} {'clk_core':>8} {'samples':>9} {'differing':>9}  {'bench':<6} "
                 f"scan_mode or scan_en")
    failures = []
    shown = []
    totals = dict.fromkeys(OUTPUTS, (0, 0, ""))
    for plusargs, log in zip(runs, logs):
        name = ",".join(argument.lstrip("+") for argument in plusargs[:-1])
        result = parse(log, name)
        compared = sum(count for count, _, _ in result["outputs"].values())
        differing = sum(count for _, count, _ in result["outputs"].values())
        smp_cycles = result["edges"][0]
        core_cycles = result["edges"][2]
        bench = result["bench"].split()[0] if result["bench"] else "none"
        lines.append(f"{name:<22} {smp_cycles:>8} {core_cycles:>8} {compared:>9} {differing:>9}  {bench:<6} "
                     f"{result['scan']}")
        for output, (count, bad, first) in result["outputs"].items():
            total, total_bad, total_first = totals[output]
            totals[output] = (total + count, total_bad + bad, total_first or (f"{name} {first} ns" if bad else ""))
        shown += [(name,) + difference for difference in result["differences"]]
        if bench != "PASS":
            failures.append(f"bench {result['bench'] or 'gave no verdict'} in run {name}")
        if not smp_cycles or not core_cycles:
            failures.append(f"nothing compared in run {name}")

    lines.append("")
    lines.append(f"{'output':<22} {'samples':>9} {'differing':>9}  first difference")
    for output in OUTPUTS:
        count, bad, first = totals[output]
        lines.append(f"{output:<22} {count:>9} {bad:>9}  {first or '-'}")
    if shown:
        lines.append("")
        lines.append(f"first differences (time, edge, output, RTL value, netlist value, in hex)")
        lines += [" ".join(difference) for difference in shown[:FIRST_SHOWN]]
    differing = sum(bad for _, bad, _ in totals.values())
    if differing:
        failures.insert(0, f"{differing} output samples differ")
    return lines, str(differing), failures


def main():
    parser = argparse.ArgumentParser(description="RTL and gate netlist side by side on the bench's runs")
    parser.add_argument("--netlist", required=True, help="gate netlist of kuduro_bmr")
    parser.add_argument("--design-root", default=str(ROOT), help="project tree whose RTL and bench are simulated")
    add_outputs(parser, NAME, ROOT / "build/gatesim/rtl_cosim")
    arguments = parser.parse_args()

    work = Path(arguments.work).absolute()
    work.mkdir(parents=True, exist_ok=True)
    lines = []
    figure = "-"
    try:
        netlist = Path(arguments.netlist).absolute()
        design_root = Path(arguments.design_root).absolute()
        if not netlist.is_file():
            raise CheckError(f"netlist not found: {netlist}")
        if not (design_root / "design.json").is_file():
            raise CheckError(f"no design.json in {design_root}")
        lines, figure, failures = check(design_root, netlist, work)
    except Exception as error:
        failures = [explain(error)]

    lines.append("")
    return finish(arguments.result, NAME, lines, figure, failures)


if __name__ == "__main__":
    sys.exit(main())
