# SIMULATION CHECKS
SIM_ODB ?= $(FLOW_RESULTS)/6_final.odb
SIM_WORK ?= build/gatesim

.PHONY: sim-checks check-scan-shift check-xprop check-capture-pulses check-lane-equivalence

sim-checks: check-scan-shift check-xprop check-capture-pulses check-lane-equivalence

check-scan-shift: final
	$(PYTHON) checks/scan_shift.py --odb $(SIM_ODB) --work $(SIM_WORK)/scan_shift --result build/checks/scan_shift.txt

check-xprop:
	$(PYTHON) checks/xprop.py --work $(SIM_WORK)/xprop --result build/checks/xprop.txt

check-capture-pulses: final
	$(PYTHON) checks/capture_pulses.py --odb $(SIM_ODB) --work $(SIM_WORK)/capture_pulses --result build/checks/capture_pulses.txt

# The lane array against release 1.3's: every gain meets every difference, then a million random words
check-lane-equivalence:
	$(PYTHON) checks/lane_equivalence.py --work $(SIM_WORK)/lane_equivalence --result build/checks/lane_equivalence.txt
