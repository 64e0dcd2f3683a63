# SIMULATION CHECKS
SIM_ODB ?= $(FLOW_RESULTS)/6_final.odb
SIM_WORK ?= build/gatesim

.PHONY: sim-checks check-scan-shift check-xprop check-capture-pulses

sim-checks: check-scan-shift check-xprop check-capture-pulses

check-scan-shift: final
	$(PYTHON) checks/scan_shift.py --odb $(SIM_ODB) --work $(SIM_WORK)/scan_shift --result build/checks/scan_shift.txt

check-xprop:
	$(PYTHON) checks/xprop.py --work $(SIM_WORK)/xprop --result build/checks/xprop.txt

check-capture-pulses: final
	$(PYTHON) checks/capture_pulses.py --odb $(SIM_ODB) --work $(SIM_WORK)/capture_pulses --result build/checks/capture_pulses.txt
