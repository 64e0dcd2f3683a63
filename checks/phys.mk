# PHYSICAL TARGETS
PHYS_ODB ?= $(FLOW_RESULTS)/6_final.odb
PHYS_SPEF ?= $(FLOW_RESULTS)/6_final.spef
PHYS_SYNTH_STAT ?= $(FLOW_WORK)/reports/asap7/kuduro_bmr/base/synth_stat.txt
PHYS_OUTLINE ?= doc/integration.rst
PHYS_WORK ?= build/physchecks
PHYS_THREADS ?= 3

.PHONY: phys-checks check-slvt-share check-utilization check-clock-tree check-outline check-capture-exceptions

phys-checks: check-slvt-share check-utilization check-clock-tree check-outline check-capture-exceptions

check-slvt-share: final
	$(PYTHON) checks/slvt_share.py --odb $(PHYS_ODB) --work $(PHYS_WORK) --result build/checks/slvt_share.txt

check-utilization: final
	$(PYTHON) checks/utilization.py --odb $(PHYS_ODB) --synth-stat $(PHYS_SYNTH_STAT) --work $(PHYS_WORK) \
	  --result build/checks/utilization.txt

# Without the SPEF of the final stage the wires are estimated from a global routing, and the result says so
check-clock-tree: final
	$(PYTHON) checks/clock_tree.py --odb $(PHYS_ODB) --spef $(PHYS_SPEF) --threads $(PHYS_THREADS) \
	  --work $(PHYS_WORK) --result build/checks/clock_tree.txt

check-outline: final
	$(PYTHON) checks/outline.py $(PHYS_OUTLINE) --odb $(PHYS_ODB) --work $(PHYS_WORK) --result build/checks/outline.txt

check-capture-exceptions: final
	$(PYTHON) checks/capture_exceptions.py --odb $(PHYS_ODB) --work $(PHYS_WORK) \
	  --result build/checks/capture_exceptions.txt
