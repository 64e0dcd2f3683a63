FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR ?= build/flow
FLOW_RTL ?= $(sort $(wildcard rtl/*.sv))
# Thread counts are pinned per stage, since detailed routing and the repair rounds repeat exactly only at a fixed
# count: 8 through the clock tree and 12 from global routing on, the counts of the signed-off release. FLOW_THREADS
# on make's command line sets every stage to one count, for trials and for CI's early stages; a database built so is
# not the release's.
FLOW_THREADS_PLACE = 8
FLOW_THREADS_ROUTE = 12
ifdef FLOW_THREADS
FLOW_THREADS_PLACE := $(FLOW_THREADS)
FLOW_THREADS_ROUTE := $(FLOW_THREADS)
endif
FLOW_PYTHON ?= python3
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Once the tree is built, repair may size the scan flops. Run 08's worst path began on an SDFHx1 driving 29 fF at a
# 377 ps edge, which no stage could upsize while every scan flop was barred. Placement keeps them barred, since
# there each resized flop made the timer recompute the unbuffered clock net's 11,000 loads, and global placement's
# first repair had not ended after 17 minutes (3 minutes in run 08).
FLOW_DONT_USE_SIZED = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*

# The die is the outline of the integration notes (Outline and pin edges), sized for 56% starting utilization at
# 3:2. The repairs' synthesis fills the outline frozen at RTL freeze, 255.150 x 170.100, to 56.8%, and that outline
# is also the die area limit. Release 2.0 was built on 247.050 x 164.700 from the area pass's synthesis. The
# floorplan checks hold each synthesis to the figure.
FLOW_DIE = 255.150 170.100
FLOW_UTILIZATION = 56

# Floorplan figures in um: die to core margin, the channel inside each bank pair,
# the narrowest centre corridor, the north region, the gap between bank row and FIFO pair, and the FIFO channel.
# The margin is four rows. Nothing stands in it: the pins reach 0.24 um in from the die edge, the grid has no core
# ring, and rails, straps and supply pins end at the core. Eight rows left the synthesis of two more 277-bit delay
# stages at about 57.4% against the 56% within a point that the utilization check allows.
FLOW_MARGIN = 1.08
FLOW_BANK_CHANNEL = 10
FLOW_CORRIDOR = 14
FLOW_NORTH_HEIGHT = 62
FLOW_STRIP_GAP = 2
FLOW_FIFO_CHANNEL = 6

# Detailed routing stops after this many iterations and hands its leftover violations to sign-off, which lists
# them. At 140,000 cells an early iteration takes 25 to 40 minutes, so the stock 64 do not fit a working day.
# Later iterations, which reroute only round the violations left, are much shorter.
FLOW_DRT_ITERATIONS = 12
FLOW_MACRO_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef

FLOW_ROOT := $(CURDIR)
FLOW_WORK := $(abspath $(FLOW_DIR))
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/kuduro_bmr/base
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/kuduro_bmr/base
FLOW_STAMPS := $(FLOW_WORK)/stamps

# A stage reruns when the content of its inputs changes, so every stamp name carries a hash of them
flow_hash = $(shell { echo $(2); cat /dev/null $(1); } | sha256sum | cut -c1-16)

FLOW_SYNTH_INPUTS := $(FLOW_RTL) constraints/kuduro_bmr.sdc flow/config.mk
FLOW_SYNTH_HASH := $(call flow_hash,$(FLOW_SYNTH_INPUTS),$(FLOW_RTL))
FLOW_FLOORPLAN_INPUTS := flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl flow/size_core.py flow/set_rc.tcl
FLOW_FLOORPLAN_FIGURES = $(FLOW_DIE) $(FLOW_MARGIN) $(FLOW_BANK_CHANNEL) $(FLOW_CORRIDOR) $(FLOW_NORTH_HEIGHT) \
  $(FLOW_STRIP_GAP) $(FLOW_FIFO_CHANNEL)
FLOW_FLOORPLAN_HASH := $(call flow_hash,$(FLOW_FLOORPLAN_INPUTS),$(FLOW_SYNTH_HASH) $(FLOW_FLOORPLAN_FIGURES))
FLOW_PLACE_INPUTS := flow/place.tcl flow/place_detail.tcl flow/check_place.tcl
# The place gate fails below these worst setup slacks in ps, 5% of each functional period
FLOW_PLACE_SETUP_LIMITS = clk_smp -44 clk_core -64
FLOW_PLACE_HASH := $(call flow_hash,$(FLOW_PLACE_INPUTS),$(FLOW_FLOORPLAN_HASH) $(FLOW_PLACE_SETUP_LIMITS))
FLOW_CTS_INPUTS := flow/cts.tcl flow/cts_post.tcl
FLOW_CTS_HASH := $(call flow_hash,$(FLOW_CTS_INPUTS),$(FLOW_PLACE_HASH) $(FLOW_DONT_USE_SIZED))
FLOW_GRT_INPUTS := flow/route.tcl
FLOW_GRT_HASH := $(call flow_hash,$(FLOW_GRT_INPUTS),$(FLOW_CTS_HASH))
FLOW_ROUTE_INPUTS := flow/route_detail.tcl
FLOW_ROUTE_HASH := $(call flow_hash,$(FLOW_ROUTE_INPUTS),$(FLOW_GRT_HASH) $(FLOW_DRT_ITERATIONS))
FLOW_REPAIR_INPUTS := flow/repair_route.tcl
FLOW_REPAIR_HASH := $(call flow_hash,$(FLOW_REPAIR_INPUTS),$(FLOW_ROUTE_HASH))
# The threshold voltage ECO swaps cells of the paths under this setup slack at the slow corner, in ps. On run 13 the
# flow's extraction read the worst endpoint 2.1 ps better than sign-off did, and sign-off read 12 more endpoints
# within 7 ps of zero.
FLOW_SWAP_SETUP_MARGIN = 15
FLOW_SWAP_INPUTS := flow/eco_swap.tcl
FLOW_SWAP_HASH := $(call flow_hash,$(FLOW_SWAP_INPUTS),$(FLOW_REPAIR_HASH) $(FLOW_SWAP_SETUP_MARGIN))
FLOW_FINAL_INPUTS :=

# With FLOW_REPAIR = 0 the final stage reads the route stage's database, for a run whose repair is judged apart
FLOW_REPAIR ?= 1
ifeq ($(FLOW_REPAIR),1)
FLOW_FINAL_HASH := $(call flow_hash,$(FLOW_FINAL_INPUTS),$(FLOW_SWAP_HASH))
FLOW_FINAL_AFTER := $(FLOW_STAMPS)/swap-$(FLOW_SWAP_HASH)
else
FLOW_FINAL_HASH := $(call flow_hash,$(FLOW_FINAL_INPUTS),$(FLOW_ROUTE_HASH) unrepaired)
FLOW_FINAL_AFTER := $(FLOW_STAMPS)/route-$(FLOW_ROUTE_HASH)
endif

FLOW_SIZE := $(FLOW_WORK)/core_size.mk
-include $(FLOW_SIZE)

FLOW_ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  KBMR_ROOT=$(FLOW_ROOT) KBMR_VERILOG="$(abspath $(FLOW_RTL))" \
  KBMR_DIE_AREA="$(KBMR_DIE_AREA)" KBMR_CORE_AREA="$(KBMR_CORE_AREA)" \
  KBMR_BANK_CHANNEL=$(FLOW_BANK_CHANNEL) KBMR_CORRIDOR=$(FLOW_CORRIDOR) KBMR_NORTH_HEIGHT=$(FLOW_NORTH_HEIGHT) \
  KBMR_STRIP_GAP=$(FLOW_STRIP_GAP) KBMR_FIFO_CHANNEL=$(FLOW_FIFO_CHANNEL) KBMR_DRT_ITERATIONS=$(FLOW_DRT_ITERATIONS) \
  NUM_CORES=$(FLOW_STAGE_THREADS) DONT_USE_CELLS="$(FLOW_STAGE_DONT_USE)"

.PHONY: synth floorplan place cts grt route repair swap final check-floorplan

# Each stage takes its own list of barred cells, which make would otherwise hand down from the stage that asked for it
FLOW_STAGE_DONT_USE = $(FLOW_DONT_USE)
$(FLOW_STAMPS)/synth-$(FLOW_SYNTH_HASH) $(FLOW_STAMPS)/floorplan-$(FLOW_FLOORPLAN_HASH) \
  $(FLOW_STAMPS)/place-$(FLOW_PLACE_HASH): FLOW_STAGE_DONT_USE = $(FLOW_DONT_USE)
$(FLOW_STAMPS)/cts-$(FLOW_CTS_HASH) $(FLOW_STAMPS)/grt-$(FLOW_GRT_HASH) $(FLOW_STAMPS)/route-$(FLOW_ROUTE_HASH) \
  $(FLOW_STAMPS)/repair-$(FLOW_REPAIR_HASH) $(FLOW_STAMPS)/swap-$(FLOW_SWAP_HASH) \
  $(FLOW_STAMPS)/final-$(FLOW_FINAL_HASH): FLOW_STAGE_DONT_USE = $(FLOW_DONT_USE_SIZED)

# Each stage takes its own thread count in the same way. The floorplan stage's inner make takes the default.
FLOW_STAGE_THREADS = $(FLOW_THREADS_PLACE)
$(FLOW_STAMPS)/synth-$(FLOW_SYNTH_HASH) $(FLOW_STAMPS)/floorplan-$(FLOW_FLOORPLAN_HASH) \
  $(FLOW_STAMPS)/place-$(FLOW_PLACE_HASH) $(FLOW_STAMPS)/cts-$(FLOW_CTS_HASH): FLOW_STAGE_THREADS = $(FLOW_THREADS_PLACE)
$(FLOW_STAMPS)/grt-$(FLOW_GRT_HASH) $(FLOW_STAMPS)/route-$(FLOW_ROUTE_HASH) $(FLOW_STAMPS)/repair-$(FLOW_REPAIR_HASH) \
  $(FLOW_STAMPS)/swap-$(FLOW_SWAP_HASH) $(FLOW_STAMPS)/final-$(FLOW_FINAL_HASH) swap-probe: FLOW_STAGE_THREADS = $(FLOW_THREADS_ROUTE)

synth: $(FLOW_STAMPS)/synth-$(FLOW_SYNTH_HASH)
floorplan: $(FLOW_STAMPS)/floorplan-$(FLOW_FLOORPLAN_HASH)
place: $(FLOW_STAMPS)/place-$(FLOW_PLACE_HASH)
cts: $(FLOW_STAMPS)/cts-$(FLOW_CTS_HASH)
grt: $(FLOW_STAMPS)/grt-$(FLOW_GRT_HASH)
route: $(FLOW_STAMPS)/route-$(FLOW_ROUTE_HASH)
repair: $(FLOW_STAMPS)/repair-$(FLOW_REPAIR_HASH)
swap: $(FLOW_STAMPS)/swap-$(FLOW_SWAP_HASH)
final: $(FLOW_STAMPS)/final-$(FLOW_FINAL_HASH)

# A stage clears its own stamp and those of every later stage
flow_clear = rm -f $(foreach stage,$(1),$(FLOW_STAMPS)/$(stage)-*)

$(FLOW_STAMPS)/synth-$(FLOW_SYNTH_HASH):
	@test -n "$(FLOW_RTL)" || { echo "flow: no RTL in rtl/"; exit 1; }
	$(call flow_clear,synth floorplan place cts grt route repair_round repair swap final)
	$(FLOW_ORFS) clean_synth
	$(FLOW_ORFS) synth
	mkdir -p $(FLOW_STAMPS) && touch $@

$(FLOW_STAMPS)/floorplan-$(FLOW_FLOORPLAN_HASH): $(FLOW_STAMPS)/synth-$(FLOW_SYNTH_HASH)
	$(call flow_clear,floorplan place cts grt route repair_round repair swap final)
	$(FLOW_PYTHON) flow/size_core.py $(FLOW_WORK)/reports/asap7/kuduro_bmr/base/synth_stat.txt $(FLOW_SIZE) \
	  --die $(FLOW_DIE) --margin $(FLOW_MARGIN) --channel $(FLOW_BANK_CHANNEL) \
	  --corridor $(FLOW_CORRIDOR) --lef $(FLOW_MACRO_LEFS)
	$(MAKE) --no-print-directory -f flow/flow.mk FLOW_DIR=$(FLOW_DIR) FLOW_RTL="$(FLOW_RTL)" flow-do-floorplan
	touch $@

$(FLOW_STAMPS)/place-$(FLOW_PLACE_HASH): $(FLOW_STAMPS)/floorplan-$(FLOW_FLOORPLAN_HASH)
	$(call flow_clear,place cts grt route repair_round repair swap final)
	$(FLOW_ORFS) clean_place
	$(FLOW_ORFS) do-place
	status=0; pids=""; \
	for mode in flow func shift capture; do \
	  ( if [ $$mode = flow ]; then unset SIGNOFF_MODE; else export SIGNOFF_MODE=$$mode; fi; \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 KBMR_ROOT=$(FLOW_ROOT) KBMR_RESULTS=$(FLOW_RESULTS) \
	      KBMR_SETUP_LIMITS="$(FLOW_PLACE_SETUP_LIMITS)" openroad -exit -no_init -threads 2 -log $(FLOW_LOGS)/3_check_$$mode.log \
	      $(FLOW_ROOT)/flow/check_place.tcl > $(FLOW_LOGS)/3_check_$$mode.out 2>&1 ) & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h "^check:" $(FLOW_LOGS)/3_check_*.log; \
	exit $$status
	touch $@

$(FLOW_STAMPS)/cts-$(FLOW_CTS_HASH): $(FLOW_STAMPS)/place-$(FLOW_PLACE_HASH)
	$(call flow_clear,cts grt route repair_round repair swap final)
	$(FLOW_ORFS) clean_cts
	$(FLOW_ORFS) do-cts
	touch $@

# Global and detailed routing are stages of their own, so that a run stopped in detailed routing, which takes hours
# on this block, goes on from the global routing database
$(FLOW_STAMPS)/grt-$(FLOW_GRT_HASH): $(FLOW_STAMPS)/cts-$(FLOW_CTS_HASH)
	$(call flow_clear,grt route repair_round repair swap final)
	$(FLOW_ORFS) clean_route
	PRE_GLOBAL_ROUTE_TCL=$(FLOW_ROOT)/flow/route.tcl $(FLOW_ORFS) do-5_1_grt
	touch $@

$(FLOW_STAMPS)/route-$(FLOW_ROUTE_HASH): $(FLOW_STAMPS)/grt-$(FLOW_GRT_HASH)
	$(call flow_clear,route repair_round repair swap final)
	rm -f $(FLOW_RESULTS)/5_2_* $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_route.* $(FLOW_RESULTS)/maze.log \
	  $(FLOW_WORK)/reports/asap7/kuduro_bmr/base/5_route_drc* $(FLOW_LOGS)/5_2_* $(FLOW_LOGS)/5_3_*
	PRE_DETAIL_ROUTE_TCL=$(FLOW_ROOT)/flow/route_detail.tcl $(FLOW_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# The routed database is extracted in a session of its own, because extraction rewrites the wires that the repair
# session keeps for detailed routing, and each round's detailed routing runs in a session of its own, without the
# repair session's parasitics (flow/repair_route.tcl). Each round routes every net again, and at 140,000 cells a
# round can take over two hours, so the first round has a stamp of its own: a run stopped in the ECO round goes on
# from the first round's database, kept as 5_4_repaired.odb.
$(FLOW_STAMPS)/repair_round-$(FLOW_REPAIR_HASH): $(FLOW_STAMPS)/route-$(FLOW_ROUTE_HASH)
	$(call flow_clear,repair_round repair swap final)
	rm -f $(FLOW_RESULTS)/5_4_* $(FLOW_RESULTS)/5_5_* $(FLOW_RESULTS)/5_6_* $(FLOW_WORK)/reports/asap7/kuduro_bmr/base/5_4_* \
	  $(FLOW_WORK)/reports/asap7/kuduro_bmr/base/5_5_*
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/repair_route.tcl RUN_LOG_NAME_STEM=5_4_extract KBMR_REPAIR_STEP=extract
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/repair_route.tcl RUN_LOG_NAME_STEM=5_4_repair KBMR_REPAIR_STEP=repair
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/repair_route.tcl RUN_LOG_NAME_STEM=5_4_route KBMR_REPAIR_STEP=repair_route
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_4_copy.odb
	mv $(FLOW_RESULTS)/5_4_copy.odb $(FLOW_RESULTS)/5_4_repaired.odb
	touch $@

$(FLOW_STAMPS)/repair-$(FLOW_REPAIR_HASH): $(FLOW_STAMPS)/repair_round-$(FLOW_REPAIR_HASH)
	$(call flow_clear,repair swap final)
	rm -f $(FLOW_RESULTS)/5_5_* $(FLOW_RESULTS)/5_6_* $(FLOW_WORK)/reports/asap7/kuduro_bmr/base/5_5_*
	cp $(FLOW_RESULTS)/5_4_repaired.odb $(FLOW_RESULTS)/5_route.odb
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/repair_route.tcl RUN_LOG_NAME_STEM=5_5_eco KBMR_REPAIR_STEP=eco
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/repair_route.tcl RUN_LOG_NAME_STEM=5_5_route KBMR_REPAIR_STEP=eco_route
	touch $@

# The swap stage keeps the repair stage's database as 5_6_repaired.odb and writes its own as 5_route.odb. A repair
# stage that runs again removes 5_6_repaired.odb, so the copy is always of the present repair result.
$(FLOW_STAMPS)/swap-$(FLOW_SWAP_HASH): $(FLOW_STAMPS)/repair-$(FLOW_REPAIR_HASH)
	$(call flow_clear,swap final)
	test -f $(FLOW_RESULTS)/5_6_repaired.odb || { cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_6_copy.odb && \
	  mv $(FLOW_RESULTS)/5_6_copy.odb $(FLOW_RESULTS)/5_6_repaired.odb; }
	rm -f $(FLOW_RESULTS)/5_6_routed.spef $(FLOW_WORK)/reports/asap7/kuduro_bmr/base/5_6_*
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_swap.tcl RUN_LOG_NAME_STEM=5_6_extract KBMR_SWAP_STEP=extract \
	  KBMR_SWAP_SETUP_MARGIN=$(FLOW_SWAP_SETUP_MARGIN)
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_swap.tcl RUN_LOG_NAME_STEM=5_6_swap KBMR_SWAP_STEP=swap \
	  KBMR_SWAP_SETUP_MARGIN=$(FLOW_SWAP_SETUP_MARGIN)
	touch $@

# SWAP STAGE PROBES
# Runs the swap stage on copies of the repair stage's database with one bad move each (flow/swap_probe.tcl). The
# resize and move probes pass when the stage stops at its swap-in-place check, the hold probe when the hold guard
# reverts its swaps. The probes need only the repair stage, so a changed swap script is probed without a rebuild.
FLOW_PROBES := $(FLOW_WORK)/swap_probe
FLOW_REPAIRED = $(firstword $(wildcard $(FLOW_RESULTS)/5_6_repaired.odb) $(FLOW_RESULTS)/5_route.odb)
.PHONY: swap-probe
swap-probe: FLOW_STAGE_DONT_USE = $(FLOW_DONT_USE_SIZED)
swap-probe: $(FLOW_STAMPS)/repair-$(FLOW_REPAIR_HASH)
	set -e; rm -rf $(FLOW_PROBES); mkdir -p $(FLOW_PROBES)/extract; \
	cp $(FLOW_REPAIRED) $(FLOW_PROBES)/extract/5_6_repaired.odb; cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_PROBES)/extract/; \
	$(FLOW_ORFS) run RESULTS_DIR=$(FLOW_PROBES)/extract REPORTS_DIR=$(FLOW_PROBES)/extract LOG_DIR=$(FLOW_PROBES)/extract \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_swap.tcl RUN_LOG_NAME_STEM=extract KBMR_SWAP_STEP=extract \
	  KBMR_SWAP_SETUP_MARGIN=$(FLOW_SWAP_SETUP_MARGIN) > /dev/null 2>&1; \
	for probe in resize move hold; do \
	  folder=$(FLOW_PROBES)/$$probe; mkdir -p $$folder; cp $(FLOW_PROBES)/extract/* $$folder/; \
	  $(FLOW_ORFS) run RESULTS_DIR=$$folder REPORTS_DIR=$$folder LOG_DIR=$$folder RUN_SCRIPT=$(FLOW_ROOT)/flow/swap_probe.tcl \
	    RUN_LOG_NAME_STEM=probe KBMR_SWAP_STEP=swap KBMR_SWAP_PROBE=$$probe \
	    KBMR_SWAP_SETUP_MARGIN=$(FLOW_SWAP_SETUP_MARGIN) > /dev/null 2>&1 || true; \
	done; \
	grep -q "which is no threshold voltage swap" $(FLOW_PROBES)/resize/probe.log; \
	grep -q "which is no threshold voltage swap" $(FLOW_PROBES)/move/probe.log; \
	grep -q "swap probe: [1-9][0-9]* cells of the worst hold path" $(FLOW_PROBES)/hold/probe.log; \
	grep -q "swap: [1-9][0-9]* swaps reverted for hold" $(FLOW_PROBES)/hold/probe.log; \
	test -f $(FLOW_PROBES)/hold/5_route.odb; \
	grep -h "swap probe:\|swap:.*\(no threshold voltage swap\|reverted\|after\)" $(FLOW_PROBES)/*/probe.log

$(FLOW_STAMPS)/final-$(FLOW_FINAL_HASH): $(FLOW_FINAL_AFTER)
	$(call flow_clear,final)
	$(FLOW_ORFS) clean_finish
	$(FLOW_ORFS) do-finish
	$(FLOW_ORFS) do-gds
	touch $@

# One stock flow target on the current results, for a stage rerun by hand (make flow-orfs-do-5_2_route)
flow-orfs-%:
	$(FLOW_ORFS) $*

# The floorplan and scan targets on the placement stage's database
FLOW_SYNTH_STAT := $(FLOW_WORK)/reports/asap7/kuduro_bmr/base/synth_stat.txt
check-floorplan: place
	$(FLOW_PYTHON) tests/flow/check_floorplan.py --database $(FLOW_RESULTS)/3_place.odb --synth-stat $(FLOW_SYNTH_STAT)

.PHONY: flow-do-floorplan
flow-do-floorplan:
	$(FLOW_ORFS) clean_floorplan
	$(FLOW_ORFS) do-floorplan

# LAYOUT PICTURES
# doc/layout_place.png and doc/layout_final.png are committed; these targets remake them from the placed and the
# final database
.PHONY: image image-final image-units
image: place
	QT_QPA_PLATFORM=offscreen KBMR_ROOT=$(FLOW_ROOT) KBMR_IMAGE_DB=$(FLOW_RESULTS)/3_place.odb \
	  KBMR_IMAGE=$(FLOW_WORK)/layout_place.png openroad -exit -no_init $(FLOW_ROOT)/flow/layout_image.tcl
	convert $(FLOW_WORK)/layout_place.png -resize 800x -colors 16 PNG8:doc/layout_place.png

image-final: final
	QT_QPA_PLATFORM=offscreen KBMR_ROOT=$(FLOW_ROOT) KBMR_IMAGE_DB=$(FLOW_RESULTS)/6_final.odb KBMR_IMAGE_WIRES=1 \
	  KBMR_IMAGE=$(FLOW_WORK)/layout_final.png openroad -exit -no_init $(FLOW_ROOT)/flow/layout_image.tcl
	convert $(FLOW_WORK)/layout_final.png -resize 800x -colors 32 PNG8:doc/layout_final.png

# doc/layout_units.png, the README's picture: placed cells coloured by unit, macros outlined
image-units: place
	KBMR_IMAGE_DB=$(FLOW_RESULTS)/3_place.odb KBMR_IMAGE=doc/layout_units.png \
	  openroad -python -exit $(FLOW_ROOT)/flow/layout_units.py
