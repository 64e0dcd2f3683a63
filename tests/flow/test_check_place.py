import os
import subprocess

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "flow", "check_place.tcl")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLACED = os.environ.get("KBMR_PLACED_DB", "")


# No path can have more setup slack than the 884 ps period, so a limit of +1000 ps on clk_smp must fail, while
# clk_core under a limit that nothing reaches passes in the same session
@pytest.mark.placed
def test_setup_below_the_limit_fails(tmp_path):
    if not os.path.isfile(PLACED):
        pytest.fail(f"no placed database in KBMR_PLACED_DB ({PLACED or 'unset'})")
    os.symlink(PLACED, tmp_path / "3_place.odb")
    environment = {key: value for key, value in os.environ.items() if key != "SIGNOFF_MODE"}
    environment.update(PLATFORM_DIR=os.path.join(FLOW_HOME, "platforms", "asap7"), KBMR_ROOT=ROOT,
                       KBMR_RESULTS=str(tmp_path), KBMR_SETUP_LIMITS="clk_smp 1000 clk_core -100000")
    run = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "2", SCRIPT], env=environment,
                         capture_output=True, text=True, timeout=1800)
    assert run.returncode == 1, run.stdout[-3000:]
    assert "check: FAIL worst setup slack on clk_smp is" in run.stdout
    assert "below the limit of 1000 ps" in run.stdout
    assert "limit -100000 ps" in run.stdout
    assert "check: 1 failures in mode flow" in run.stdout, run.stdout[-3000:]
