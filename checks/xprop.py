import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

from check_result import CheckError, add_outputs, explain, finish, require_icarus

ROOT = Path(__file__).resolve().parent.parent
NAME = "xprop"
OUTPUTS = ("gnt_ready", "rpt_valid", "smp_out_valid", "smp_out_start", "scan_out")
TIMEOUT = 600
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
KIT_FILES = ["asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v"]
KIT_LIBERTY = FLOW_HOME / "platforms/asap7/lib/NLDM"
LIBERTY_FILES = ["asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib", "asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
                 "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz"]
MACRO_MODELS = sorted((ROOT / "rtl/macros").glob("*.sv"))


def run(command, log):
    process = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT)
    log.write_text(process.stdout + process.stderr)
    if process.returncode != 0:
        raise CheckError(f"{command[0]} failed with code {process.returncode}, see {log}")
    return process.stdout


# NETLIST
# Icarus cannot read our SystemVerilog (functions with output ports), so Yosys writes a Verilog-2005 netlist of
# the RTL with read_slang, proc and write_verilog. Every if and case becomes a multiplexer, whose output is unknown
# when its select is, so the run is as pessimistic as gates. The kit cells of the RTL stay instances, simulated with
# the kit's models, and the SRAM and register file macros keep their own models.
def rtl_netlist(work):
    design = json.loads((ROOT / "design.json").read_text())
    sources = " ".join(str(ROOT / name) for name in design["files"])
    liberty = " ".join(str(KIT_LIBERTY / name) for name in LIBERTY_FILES)
    macros = " ".join(str(path) for path in MACRO_MODELS)
    netlist = work / "rtl_netlist.v"
    script = "; ".join([
        f"read_liberty -lib {liberty}",
        f"read_verilog -sv -lib {macros}",
        f"read_slang --top {design['top']} {sources}",
        f"hierarchy -top {design['top']}",
        "proc",
        "bwmuxmap",
        "opt_clean",
        f"write_verilog -noattr {netlist}",
    ])
    run(["yosys", "-q", "-p", script], work / "yosys.log")
    return netlist


# SIMULATION
def simulate(netlist, work, plusargs):
    kit = [KIT_MODELS / name for name in KIT_FILES]
    missing = [str(path) for path in kit + MACRO_MODELS + [netlist] if not path.is_file()]
    if missing:
        raise CheckError(f"missing {', '.join(missing)}")
    image = work / "xprop.vvp"
    files = [ROOT / "checks/xprop.sv", netlist] + MACRO_MODELS + kit
    require_icarus()
    run(["iverilog", "-g2012", "-o", str(image), "-s", "xprop"] + [str(path) for path in files], work / "compile.log")
    return run(["vvp", "-n", str(image)] + plusargs, work / "simulate.log")


def parse(log):
    outputs = {}
    notes = []
    done = False
    for line in log.splitlines():
        if not line.startswith("XPROP"):
            if not re.search(r"\$finish called", line):
                raise CheckError(f"unparsed simulator line: {line}")
            continue
        match = re.fullmatch(r"XPROP output (\w+) samples (\d+) unknown (\d+) ones (\d+) first (-?[\d.]+)", line)
        if match:
            name, samples, unknown, ones, first = match.groups()
            outputs[name] = (int(samples), int(unknown), int(ones), float(first))
        elif line == "XPROP done":
            done = True
        else:
            notes.append(line.removeprefix("XPROP "))
    if not done or sorted(outputs) != sorted(OUTPUTS):
        raise CheckError("the simulation did not finish")
    dropped = re.search(r"beats not taken (\d+)", "\n".join(notes))
    if dropped is None:
        raise CheckError("no count of grant beats in the simulation log")
    return outputs, notes, int(dropped.group(1))


def main():
    parser = argparse.ArgumentParser(description="Four-state run of the block after both resets")
    parser.add_argument("--netlist", help="Verilog-2005 netlist of kuduro_bmr to simulate instead of the RTL")
    parser.add_argument("--skip-reset", choices=("smp", "core"), help="leave one reset out of the run")
    parser.add_argument("--force-x", action="store_true", help="drive smp_in_valid unknown for one word")
    add_outputs(parser, NAME, ROOT / "build/gatesim/xprop")
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    plusargs = []
    if arguments.skip_reset:
        plusargs.append(f"+skip_reset={arguments.skip_reset}")
    if arguments.force_x:
        plusargs.append("+force_x")

    lines = []
    failures = []
    figure = "-"
    try:
        netlist = Path(arguments.netlist) if arguments.netlist else rtl_netlist(work)
        source = f"netlist {netlist}" if arguments.netlist else f"RTL through Yosys ({netlist})"
        lines.append(f"{source}, simulator icarus, {' '.join(plusargs) or 'both resets'}")
        outputs, notes, dropped = parse(simulate(netlist, work, plusargs))
        lines += notes + [""]
        lines.append(f"{'output':<14} {'samples':>7} {'unknown':>7} {'ones':>6}  {'first unknown':<14} result")
        unknown_total = 0
        failing = []
        for name in OUTPUTS:
            samples, unknown, ones, first = outputs[name]
            unknown_total += unknown
            if unknown or not samples:
                failing.append(name)
            first_text = f"{first:.3f} ns" if first >= 0 else "-"
            result = "FAIL" if unknown or not samples else "pass"
            lines.append(f"{name:<14} {samples:>7} {unknown:>7} {ones:>6}  {first_text:<14} {result}")
        figure = str(unknown_total)
        if failing:
            failures.append(f"unknown or unsampled {', '.join(failing)}")
        elif dropped:
            failures.append(f"{dropped} grant beats not taken")
    except Exception as error:
        failures.append(explain(error))

    lines.append("")
    return finish(arguments.result, NAME, lines, figure, failures)


if __name__ == "__main__":
    sys.exit(main())
