# SIMULATION CHECKS
SIM_ODB ?= $(FLOW_RESULTS)/6_final.odb
SIM_WORK ?= build/gatesim

RTL_COSIM_NETLIST ?= $(FLOW_RESULTS)/6_final.v

.PHONY: sim-checks check-scan-shift check-xprop check-capture-pulses check-lane-equivalence check-rtl-cosim

sim-checks: check-scan-shift check-xprop check-capture-pulses check-lane-equivalence check-rtl-cosim

check-scan-shift: final
	$(PYTHON) checks/scan_shift.py --odb $(SIM_ODB) --work $(SIM_WORK)/scan_shift --result build/checks/scan_shift.txt

check-xprop:
	$(PYTHON) checks/xprop.py --work $(SIM_WORK)/xprop --result build/checks/xprop.txt

check-capture-pulses: final
	$(PYTHON) checks/capture_pulses.py --odb $(SIM_ODB) --work $(SIM_WORK)/capture_pulses --result build/checks/capture_pulses.txt

# The lane array against release 1.3's: every gain meets every difference, then a million random words
check-lane-equivalence:
	$(PYTHON) checks/lane_equivalence.py --work $(SIM_WORK)/lane_equivalence --result build/checks/lane_equivalence.txt

# The RTL and a gate netlist side by side on the bench's runs. Only the final netlist needs the flow.
check-rtl-cosim: $(if $(filter $(FLOW_RESULTS)/6_final.v,$(abspath $(RTL_COSIM_NETLIST))),final)
	$(PYTHON) checks/rtl_cosim.py --netlist $(RTL_COSIM_NETLIST) --work $(SIM_WORK)/rtl_cosim \
	  --result build/checks/rtl_cosim.txt
