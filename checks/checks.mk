# OWN CHECKS
# The targets that signoff does not measure. Each writes build/checks/NAME.txt ending in a PASS or FAIL line.
include checks/sim.mk
include checks/phys.mk

.PHONY: checks
checks: sim-checks phys-checks
