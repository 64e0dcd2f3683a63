#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

import numpy as np

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")

# The port delays count from the mean clock arrival, so the parasitics are in place before the SDC is read and
# are loaded again after it, as sign-off does.
SESSION = r"""
foreach lib $::env(RC_LIBS) {
  read_liberty $lib
}
read_db $::env(RC_ODB)

proc load_parasitics {} {
  if {[string match *.spef $::env(RC_SOURCE)]} {
    read_spef $::env(RC_SOURCE)
  } else {
    source $::env(RC_SOURCE)
    estimate_parasitics -global_routing -spef_file $::env(RC_SPEF_OUT)
  }
}
load_parasitics

set ::clock_tree_built 1
source $::env(RC_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
load_parasitics

set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
sta::redirect_string_begin
report_check_types -max_slew -violators -max_count 100000000 -no_line_splits
set slews [regexp -all -line {VIOLATED} [sta::redirect_string_end]]
report_checks -path_delay max -group_path_count 1 -fields {slew cap} -digits 1
puts [format "RC_COMPARE %.1f %.1f %d" $wns $tns $slews]
"""


# ROUTED WIRES
def read_def(path):
    """Per net: use, routed length per layer in um, via count per cut layer."""
    nets = {}
    scale = 1000.0
    in_nets = False
    name = None
    text = []

    def finish():
        if name is None:
            return
        body = " ".join(text)
        lengths = dict.fromkeys(LAYERS, 0.0)
        vias = dict.fromkeys(CUTS, 0)
        for segment in re.split(r"\+ ROUTED|\bNEW\b", body)[1:]:
            words = segment.split()
            if not words or words[0] not in lengths:
                continue
            x, y = None, None
            for px, py in POINT.findall(segment.split("RECT")[0]):
                nx = x if px == "*" else float(px)
                ny = y if py == "*" else float(py)
                if x is not None:
                    lengths[words[0]] += (abs(nx - x) + abs(ny - y)) / scale
                x, y = nx, ny
            via = re.search(r"\)\s+VIA(\d)\d", segment)
            if via and "V" + via.group(1) in vias:
                vias["V" + via.group(1)] += 1
        nets[name] = ("+ USE CLOCK" in body, lengths, vias)

    with open(path) as handle:
        for line in handle:
            if not in_nets:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(line.split()[3])
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                finish()
                name = stripped.split()[1].replace("\\", "")
                text = [stripped]
            else:
                text.append(stripped)
    finish()
    if not nets:
        sys.exit(f"rc_compare: no routed nets in {path}")
    return nets


# NET TOTALS
def read_spef(path):
    """Per net: total wire capacitance in fF, coupling included, and the sum of its resistors in ohm."""
    names = {}
    totals = {}
    cap_scale = res_scale = 1.0
    section = net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                unit = line.split()
                cap_scale = float(unit[1]) * {"PF": 1e3, "FF": 1.0}[unit[2].upper()]
            elif line.startswith("*R_UNIT"):
                unit = line.split()
                res_scale = float(unit[1]) * {"OHM": 1.0, "KOHM": 1e3}[unit[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                words = line.split()
                net = names.get(words[1], words[1]).replace("\\", "")
                totals[net] = [float(words[2]) * cap_scale, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN", "*END")):
                section = None
            elif section == "map" and line.startswith("*"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
            elif section == "res" and net is not None:
                words = line.split()
                if len(words) >= 4:
                    totals[net][1] += float(words[3]) * res_scale
    if not totals:
        sys.exit(f"rc_compare: no nets in {path}")
    return totals


def fit(arguments):
    nets = read_def(arguments.routed_def)
    reference = read_spef(arguments.reference)
    estimates = [read_spef(path) for path in arguments.estimate]
    names = [name for name, (_, lengths, _) in nets.items()
             if name in reference and all(name in estimate for estimate in estimates) and sum(lengths.values()) > 0]
    lengths = np.array([[nets[name][1][layer] for layer in LAYERS] for name in names])
    vias = np.array([[nets[name][2][cut] for cut in CUTS] for name in names], dtype=float)
    clock = np.array([nets[name][0] for name in names])
    extracted = np.array([reference[name] for name in names])

    # Extracted resistance and capacitance per routed um on each layer, and per cut
    used = [i for i in range(len(LAYERS)) if lengths[:, i].sum() > 1.0]
    resistance = np.linalg.lstsq(np.hstack([lengths[:, used], vias]), extracted[:, 1], rcond=None)[0]
    capacitance = np.linalg.lstsq(lengths[:, used], extracted[:, 0], rcond=None)[0]
    print(f"{len(names)} nets compared\n")
    print("| layer | routed um | R (ohm/um) | C (fF/um) |")
    print("|---|---|---|---|")
    for k, i in enumerate(used):
        print(f"| {LAYERS[i]} | {lengths[:, i].sum():.0f} | {resistance[k]:.2f} | {capacitance[k]:.4f} |")
    print("\n| cut | count | R (ohm) |")
    print("|---|---|---|")
    for k, cut in enumerate(CUTS):
        print(f"| {cut} | {vias[:, k].sum():.0f} | {resistance[len(used) + k]:.2f} |")
    print()
    for label, mask in (("signal", ~clock), ("clock", clock)):
        share = lengths[mask][:, used].sum(axis=0)
        print(f"{label} nets, weighted by routed length: R {share @ resistance[:len(used)] / share.sum():.2f} ohm/um, "
              f"C {share @ capacitance / share.sum():.4f} fF/um")

    # Estimate against extraction, sums over each group of nets
    routed = lengths.sum(axis=1)
    groups = [("all", np.ones(len(names), bool)), ("signal", ~clock), ("clock", clock)]
    for low, high in ((0, 10), (10, 50), (50, 200), (200, np.inf)):
        groups.append((f"signal {low} to {high} um", ~clock & (routed >= low) & (routed < high)))
    print("\n| nets | count | " + " | ".join(f"{os.path.basename(path)} C, R" for path in arguments.estimate) + " |")
    print("|---|---|" + "---|" * len(estimates))
    for label, mask in groups:
        ratios = []
        for estimate in estimates:
            values = np.array([estimate[name] for name in np.array(names)[mask]])
            ratios.append(f"{values[:, 0].sum() / extracted[mask, 0].sum():.3f}, "
                          f"{values[:, 1].sum() / extracted[mask, 1].sum():.3f}")
        print(f"| {label} | {mask.sum()} | " + " | ".join(ratios) + " |")


def timing(arguments):
    os.makedirs(arguments.work, exist_ok=True)
    script = os.path.join(arguments.work, "rc_compare.tcl")
    with open(script, "w") as handle:
        handle.write(SESSION)
    rows = []
    for source in arguments.source:
        label = os.path.basename(source)
        stem = os.path.splitext(label)[0]
        environment = dict(os.environ, RC_LIBS=" ".join(arguments.libs), RC_ODB=arguments.odb, RC_SDC=arguments.sdc,
                           RC_SOURCE=os.path.abspath(source), SIGNOFF_MODE=arguments.mode,
                           RC_SPEF_OUT=os.path.abspath(os.path.join(arguments.work, f"estimate_{stem}.spef")))
        log = os.path.join(arguments.work, f"{stem}.log")
        with open(log, "w") as handle:
            subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", str(arguments.threads), "-exit", script],
                           env=environment, stdout=handle, stderr=subprocess.STDOUT, cwd=arguments.root, check=False)
        figures = [line.split()[1:] for line in open(log) if line.startswith("RC_COMPARE ")]
        if len(figures) != 1:
            sys.exit(f"rc_compare: no figures from {source}, see {log}")
        rows.append((label, *figures[0]))
    print("| parasitics | WNS (ps) | TNS (ps) | pins over max slew |")
    print("|---|---|---|---|")
    for label, wns, tns, slews in rows:
        print(f"| {label} | {wns} | {tns} | {slews} |")


parser = argparse.ArgumentParser(description="Wire parasitics of the global-route estimate against extraction.")
commands = parser.add_subparsers(dest="command", required=True)
fit_command = commands.add_parser("fit", help="per-layer RC fitted to the extraction, and estimate/extracted ratios")
fit_command.add_argument("--def", dest="routed_def", required=True, help="routed DEF")
fit_command.add_argument("--reference", required=True, help="extracted SPEF")
fit_command.add_argument("--estimate", nargs="+", required=True, help="SPEFs written by the estimate")
fit_command.set_defaults(run=fit)
timing_command = commands.add_parser("timing", help="setup slack and slew, one OpenROAD session per source")
timing_command.add_argument("--odb", required=True, help="routed database with its guides")
timing_command.add_argument("--sdc", required=True)
timing_command.add_argument("--mode", default="func", help="SIGNOFF_MODE")
timing_command.add_argument("--libs", nargs="+", required=True, help="Liberty files of one corner")
timing_command.add_argument("--source", nargs="+", required=True, help="RC files to estimate with, or a SPEF")
timing_command.add_argument("--work", required=True, help="folder for the logs and estimated SPEFs")
timing_command.add_argument("--root", default=".", help="folder the SDC is read from")
timing_command.add_argument("--threads", type=int, default=3)
timing_command.set_defaults(run=timing)
arguments = parser.parse_args()
arguments.run(arguments)
