import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

from check_result import CheckError, add_outputs, explain, finish, require_icarus

ROOT = Path(__file__).resolve().parent.parent
NAME = "scan_shift"
CHAINS = 16
SMP_CHAINS = 12                 # chains 0 to 11 on clk_smp, 12 to 15 on clk_core, as the specification says
MARGIN = 48                     # shift cycles beyond the longest chain
THREADS = 3
TIMEOUT = 3600                  # seconds for one tool run
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
MACRO_MODELS = sorted((ROOT / "rtl/macros").glob("*.sv"))
THRESHOLDS = ("L", "SL")

BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_\w+$")
CONTROLLER_MUX = re.compile(r"^\\?u_clock_ctrl_(smp|core)\.u_clock_mux\.u_mux$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")


# NETLIST
class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.sinks = {}
        self.driver = {}
        text = Path(path).read_text()
        body = re.search(r"\bmodule\s+kuduro_bmr\b(.*?)\bendmodule\b", text, re.S)
        if body is None:
            raise CheckError(f"no module kuduro_bmr in {path}")

        for statement in body.group(1).split(";")[1:]:
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout", "wire"):
                continue
            if words[0] == "assign":
                target, source = (side.strip() for side in words[1].split("=", 1))
                self.add_cell(f"assign {target}", "assign", {"A": source, "Y": target})
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if match is None:
                raise CheckError(f"unparsed netlist statement: {statement[:120]}")
            master, name, connections = match.groups()
            self.add_cell(name, master, dict(PIN.findall(connections)))

    def add_cell(self, name, master, pins):
        self.cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                self.driver[net] = (name, pin)
            else:
                self.sinks.setdefault(net, []).append((name, pin))

    def masters(self):
        return {master for master, pins in self.cells.values() if master != "assign"}


# CHAIN TRACING
def scan_endpoints(netlist, net):
    """SI pins and scan_out ports that a net reaches through buffers and inverters, with the inversions on the way."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"scan_out\[\d+\]", net):
            found.append(("port", net, parity))
        for name, pin in netlist.sinks.get(net, []):
            master, pins = netlist.cells[name]
            if (master == "assign" or (BUFFER.match(master) and pin == "A")) and "Y" in pins:
                pending.append((pins["Y"], parity ^ bool(INVERTER.match(master))))
            elif SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, parity))
    return found


def clock_domain(netlist, name, memo):
    """The clock controller whose mux drives the flop's clock pin through buffers and clock gates."""
    net = netlist.cells[name][1].get("CLK")
    path = []
    domain = "none"
    while net is not None:
        if net in memo:
            domain = memo[net]
            break
        path.append(net)
        if net not in netlist.driver:
            break
        source, pin = netlist.driver[net]
        master, pins = netlist.cells[source]
        if CONTROLLER_MUX.match(source):
            domain = "clk_" + CONTROLLER_MUX.match(source).group(1)
            break
        if master == "assign" or BUFFER.match(master):
            net = pins.get("A")
        elif CLOCK_GATE.match(master):
            net = pins.get("CLK")
        else:
            break
    for visited in path:
        memo[visited] = domain
    return domain


def trace_chains(netlist):
    chains = []
    on_chain = set()
    memo = {}
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        parity = 0
        flops = []
        problem = ""
        while True:
            endpoints = scan_endpoints(netlist, net)
            if len(endpoints) != 1:
                where = f"after {flops[-1]}" if flops else "from scan_in"
                problem = f"{len(endpoints)} scan endpoints {where}"
                break
            kind, target, inversion = endpoints[0]
            parity ^= inversion
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    problem = f"ends at {target}"
                break
            if target in on_chain:
                problem = f"{target} reached twice"
                break
            on_chain.add(target)
            flops.append(target)
            parity ^= 1
            net = netlist.cells[target][1].get("QN")
            if net is None:
                problem = f"{target} has no QN connection"
                break
        domains = sorted({clock_domain(netlist, flop, memo) for flop in flops})
        expected = "clk_smp" if chain < SMP_CHAINS else "clk_core"
        if not problem and domains != [expected]:
            problem = f"flops on {'+'.join(domains) or 'no clock'}, expected {expected}"
        domain = "mixed" if len(domains) > 1 else "".join(domains) or "-"
        chains.append({"length": len(flops), "parity": parity, "domain": domain, "problem": problem})
    flops = {name for name, (master, pins) in netlist.cells.items() if SCAN_FLOP.match(master)}
    return chains, len(flops), len(flops - on_chain)


# MODELS
def cell_models(work):
    """The kit's cell models, once more under each other threshold's cell names."""
    sources = sorted(KIT_MODELS.glob("asap7sc7p5t_*.v")) + [KIT_MODELS / "empty.v"]
    missing = [str(source) for source in sources if not source.is_file()]
    if len(sources) < 6 or missing:
        raise CheckError(f"kit cell models not found under {KIT_MODELS}")
    text = "\n".join(source.read_text() for source in sources)
    models = work / "cells"
    models.mkdir(parents=True, exist_ok=True)
    files = [models / "cells_R.v"]
    files[0].write_text(text)
    for threshold in THRESHOLDS:
        renamed = re.sub(r"^(\s*module\s+\w+_ASAP7_75t_)R\b", rf"\g<1>{threshold}", text, flags=re.M)
        files.append(models / f"cells_{threshold}.v")
        files[-1].write_text(renamed)
    names = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    names |= {name[:-1] + threshold for name in names if name.endswith("_R") for threshold in THRESHOLDS}
    return files, names


# SIMULATION
# Icarus, because Verilator took about 14 minutes to build the placed netlist of run 03, against about 6 minutes for
# Icarus to compile and shift it. Four states also show an unknown scan_out bit as a failure.
def simulate(work, files, plusargs):
    image = work / "shift.vvp"
    require_icarus()
    run(["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift"] + [str(path) for path in files],
        work / "compile.log")
    return run(["vvp", "-n", str(image)] + plusargs, work / "simulate.log")


def run(command, log):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=TIMEOUT)
    if result.returncode != 0:
        raise CheckError(f"{command[0]} failed with code {result.returncode}, see {log}")
    return log.read_text()


def measured_delay(sent, received, cycles):
    for delay in range(cycles - MARGIN // 2):
        for parity in "01":
            if all(received[cycle] == str(int(sent[cycle - delay]) ^ int(parity))
                   for cycle in range(delay, cycles)):
                return f"{delay} {'odd' if parity == '1' else 'even'}"
    return "none"


def check(design, database, work):
    started = time.monotonic()
    work.mkdir(parents=True, exist_ok=True)
    lines = []

    # Netlist from the database
    netlist_path = design
    if database:
        netlist_path = work / "netlist.v"
        environment = dict(os.environ, SCAN_SHIFT_DB=str(design), SCAN_SHIFT_NETLIST=str(netlist_path))
        with open(work / "netlist.log", "w") as output:
            result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", str(THREADS),
                                     str(ROOT / "checks/scan_shift.tcl")], stdout=output, stderr=subprocess.STDOUT,
                                    env=environment, timeout=TIMEOUT)
        if result.returncode != 0 or not netlist_path.is_file():
            raise CheckError(f"openroad could not write the netlist, see {work / 'netlist.log'}")
    netlist = Netlist(netlist_path)
    lines.append(f"netlist {netlist_path}" + (f" written from {design}" if database else ""))

    # Chains
    chains, flop_count, stray = trace_chains(netlist)
    lines.append(f"scan flops {flop_count}, on no chain {stray}")
    if flop_count == 0:
        raise CheckError("no scan flop in the netlist")

    # Stimulus, one pseudo-random bit stream per chain
    cycles = max(chain["length"] for chain in chains) + MARGIN
    generator = random.Random(20261)
    sent = ["".join(generator.choice("01") for _ in range(CHAINS)) for _ in range(cycles)]
    (work / "stimulus.txt").write_text("\n".join(sent) + "\n")

    # Shift
    model_files, model_names = cell_models(work)
    missing = sorted(netlist.masters() - model_names - {path.stem for path in MACRO_MODELS})
    if missing:
        raise CheckError(f"no simulation model for {', '.join(missing)}")
    files = [ROOT / "checks/scan_shift.sv", netlist_path] + MACRO_MODELS + model_files
    plusargs = [f"+cycles={cycles}", f"+stimulus={work / 'stimulus.txt'}", f"+response={work / 'response.txt'}"]
    log = simulate(work, files, plusargs)
    if f"SHIFT done {cycles} cycles" not in log:
        raise CheckError(f"the simulation did not finish, see {work / 'simulate.log'}")
    received = (work / "response.txt").read_text().split()
    if len(received) != cycles or any(len(word) != CHAINS for word in received):
        raise CheckError("response file has the wrong size")

    # Compare, bit 0 of a word is chain 0
    lines.append("")
    lines.append(f"{'chain':>5}  {'domain':<9} {'length':>6}  {'parity':<6}  {'measured':<12}  result")
    passed = 0
    for index, chain in enumerate(chains):
        column = CHAINS - 1 - index
        sent_bits = [word[column] for word in sent]
        received_bits = [word[column] for word in received]
        parity = "odd" if chain["parity"] else "even"
        measured = measured_delay(sent_bits, received_bits, cycles)
        good = not chain["problem"] and measured == f"{chain['length']} {parity}"
        passed += good
        result = "pass" if good else "FAIL " + (chain["problem"] or "shifted data differs")
        lines.append(f"{index:>5}  {chain['domain']:<9} {chain['length']:>6}  {parity:<6}  {measured:<12}  {result}")
    lines.append("")
    lines.append(f"simulator icarus, {cycles} shift cycles, {time.monotonic() - started:.0f} s")

    reason = ""
    if passed != CHAINS:
        reason = f"{CHAINS - passed} chains fail"
    elif stray:
        reason = f"{stray} scan flops on no chain"
    return lines, passed, reason


def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of the netlist")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="placed or routed database")
    source.add_argument("--netlist", help="Verilog netlist of kuduro_bmr as OpenROAD writes it")
    add_outputs(parser, NAME, ROOT / "build/gatesim/scan_shift")
    arguments = parser.parse_args()

    design = Path(arguments.odb or arguments.netlist).absolute()
    try:
        if not design.is_file():
            raise CheckError(f"design not found: {design}")
        lines, passed, reason = check(design, bool(arguments.odb), Path(arguments.work).absolute())
    except Exception as error:
        lines, passed, reason = [], 0, explain(error)

    return finish(arguments.result, NAME, lines, passed, [reason] if reason else [])


if __name__ == "__main__":
    sys.exit(main())
