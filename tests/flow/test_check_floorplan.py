import copy
import json
import os
import subprocess
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_floorplan.py")


def good_facts(settings):
    """A floorplan laid out by the flow's own rules, at the size of the first synthesis estimate."""
    channel = float(settings["FLOW_BANK_CHANNEL"])
    die = [0.0, 0.0, 195.21, 130.14]
    core = [2.16, 2.16, 193.05, 127.98]
    top = core[3]
    macros = []
    pair = 2 * 16.72 + channel
    corridor = core[2] - core[0] - 4 * pair
    for bank in range(4):
        left = core[0] + bank * pair + (corridor if bank >= 2 else 0)
        right = left + 16.72 + channel
        macros.append({"name": f"bank{bank}_t", "master": "fakeram_256x64", "orient": "MY", "box": [left, top - 42, left + 16.72, top]})
        macros.append({"name": f"bank{bank}_c", "master": "fakeram_256x64", "orient": "R0", "box": [right, top - 42, right + 16.72, top]})
    centre = (core[0] + core[2]) / 2
    fifo_top = top - 42 - float(settings["FLOW_STRIP_GAP"])
    macros.append({"name": "fifo_a", "master": "fakeregfile_64x64", "orient": "MY", "box": [centre - 11.36, fifo_top - 28, centre - 3, fifo_top]})
    macros.append({"name": "fifo_b", "master": "fakeregfile_64x64", "orient": "R0", "box": [centre + 3, fifo_top - 28, centre + 11.36, fifo_top]})
    blockages = [{"soft": True, "box": [macros[2 * b]["box"][2], top - 42, macros[2 * b + 1]["box"][0], top]} for b in range(4)]
    blockages.append({"soft": True, "box": [centre - 3, fifo_top - 28, centre + 3, fifo_top]})

    pins = []
    pitch = (top - 62 - core[1]) / 45
    for lane in range(44):
        for bit in range(6):
            y = core[1] + lane * pitch + (bit + 0.5) * pitch / 6
            pins.append({"name": f"smp_in_data[{6 * lane + bit}]", "layer": "M4", "x": 0.0, "y": y, "supply": False})
            pins.append({"name": f"smp_out_data[{6 * lane + bit}]", "layer": "M4", "x": die[2], "y": y, "supply": False})
    for index, name in enumerate(["clk_smp", "rst_smp_n", "smp_in_valid"]):
        pins.append({"name": name, "layer": "M4", "x": 0.0, "y": 60 + index, "supply": False})
    pins.append({"name": "smp_out_valid", "layer": "M4", "x": die[2], "y": 60, "supply": False})
    for index, name in enumerate(["gnt_valid", "gnt_data[0]", "clk_core", "rst_core_n", "rpt_ready", "rpt_data[0]"]):
        pins.append({"name": name, "layer": "M5", "x": centre - 3 + index, "y": die[3], "supply": False})
    for index, name in enumerate(["scan_clk", "scan_en", "scan_in[0]", "scan_out[0]"]):
        pins.append({"name": name, "layer": "M5", "x": 20 + 10 * index, "y": 0.0, "supply": False})
    pins.append({"name": "VDD", "layer": "M7", "x": 50, "y": 60, "supply": True})
    pins.append({"name": "VSS", "layer": "M7", "x": 60, "y": 60, "supply": True})

    chains = []
    for chain in range(16):
        clock = "u_clock_ctrl_smp.u_clock_mux.u_mux" if chain < 12 else "u_clock_ctrl_core.u_clock_mux.u_mux"
        chains.append({"chain": chain, "complete": True, "length": 100 if chain < 12 else 40,
                       "clocks": [clock], "first_sources": [clock], "last_sources": [clock]})
    return {"die": die, "core": core, "macros": macros, "blockages": blockages, "pins": pins,
            "cell_area": 8000.0, "cells": 50000, "scan_flops": 12 * 100 + 4 * 40, "cells_in_halos": 0,
            "supply_layers": ["M1", "M2", "M5", "M6", "M7"], "chains": chains}


@pytest.fixture
def settings():
    return check_floorplan.flow_settings()


def test_good_floorplan_passes(settings):
    assert check_floorplan.judge(good_facts(settings), settings, synth_area=7500.0) == []


@pytest.mark.parametrize("breakage, message", [
    (lambda f: f["macros"][0].update(orient="R0"), "not MY, R0"),
    (lambda f: f["blockages"].pop(1), "has no soft blockage"),
    (lambda f: f["pins"][0].update(x=100.0, y=0.0), "not west"),
    (lambda f: f["macros"][7].update(orient="MX"), "not MY, R0"),
    (lambda f: f["macros"][8]["box"].__setitem__(2, f["macros"][8]["box"][2] - 1), "FIFO pair faces a channel"),
    (lambda f: [f["macros"][m]["box"].__setitem__(3, f["macros"][m]["box"][3] - 1) for m in (8, 9)], "under the bank row"),
    (lambda f: f["blockages"].pop(1), "has no soft blockage"),
    (lambda f: f["blockages"].pop(4), "has no soft blockage"),
    (lambda f: f.update(cells_in_halos=3), "inside macro halos"),
    (lambda f: f["pins"][0].update(x=100.0, y=0.0), "not west"),
    (lambda f: f["pins"][1].update(x=0.0), "not east"),
    (lambda f: f["pins"][-8].update(y=0.0), "not north"),
    (lambda f: f["pins"][-3].update(y=130.14), "not south"),
    (lambda f: f["chains"].pop(), "not 16"),
    (lambda f: f["chains"][5].update(complete=False), "does not reach scan_out[5]"),
    (lambda f: f["chains"][12].update(clocks=["u_clock_ctrl_smp.u_clock_mux.u_mux"]), "not only clk_core"),
    (lambda f: f["chains"][3].update(first_sources=["u_clock_ctrl_core.u_clock_mux.u_mux"]), "starts on a synchronizer"),
    (lambda f: f["chains"][3].update(last_sources=["u_clock_ctrl_core.u_clock_mux.u_mux"]), "ends on a synchronizer"),
    (lambda f: f["chains"][13].update(length=45), "unbalanced"),
    (lambda f: f.update(scan_flops=1361), "of 1361 scan flops"),
    (lambda f: f["pins"][-1].update(layer="M8"), "not M7"),
    (lambda f: f["pins"][0].update(layer="M8"), "outside M2 to M7"),
    (lambda f: f["pins"][0].update(layer="M1"), "outside M2 to M7"),
    (lambda f: f.update(supply_layers=["M1", "M8"]), "above M7"),
])
def test_bad_floorplan_fails(settings, breakage, message):
    facts = copy.deepcopy(good_facts(settings))
    breakage(facts)
    failures = check_floorplan.judge(facts, settings, synth_area=7500.0)
    assert any(message in failure for failure in failures), failures


def test_starting_utilization_off_target_fails(settings):
    failures = check_floorplan.judge(good_facts(settings), settings, synth_area=10000.0)
    assert any("starting utilization" in failure for failure in failures), failures


@pytest.mark.parametrize("name, value, message", [
    ("MAX_ROUTING_LAYER", "M8", "MAX_ROUTING_LAYER is M8, not M7"),
    ("MIN_ROUTING_LAYER", "M9", "MIN_ROUTING_LAYER is M9"),
    ("LIMIT_TOP_SUPPLY_LAYER", "M6", "not M6"),
])
def test_routing_settings_off_target_fail(settings, name, value, message):
    settings[name] = value
    failures = check_floorplan.judge(good_facts(settings), settings, synth_area=7500.0)
    assert any(message in failure for failure in failures), failures


def test_script_exits_nonzero_on_bad_input(settings, tmp_path):
    facts = good_facts(settings)
    facts["macros"][9]["orient"] = "MY"
    path = tmp_path / "facts.json"
    path.write_text(json.dumps(facts))
    run = subprocess.run([sys.executable, SCRIPT, "--facts", str(path), "--synth-area", "7500"],
                         capture_output=True, text=True)
    assert run.returncode == 1
    assert "FIFO pair is MY, MY" in run.stdout


def test_script_fails_without_a_database(tmp_path):
    stat = tmp_path / "synth_stat.txt"
    stat.write_text("     100   50.0 INVx1_ASAP7_75t_R\n")
    run = subprocess.run([sys.executable, SCRIPT, "--database", str(tmp_path / "missing.odb"), "--synth-stat", str(stat)],
                         capture_output=True, text=True, timeout=300)
    assert run.returncode != 0
    assert "the dump failed" in run.stderr
