# HAND-OFF VIEWS
# Each view is written in an OpenROAD session of its own, the timing views one corner a session, so make -j3
# handoff builds three at a time. By default the views follow the flow's final stage and its stamp. HANDOFF_DB names
# another database, taken as it stands with its GDS beside it. A placed one gets estimated parasitics and ideal
# clocks, and stops at the GDS.
ifndef FLOW_RESULTS
$(error flow/handoff.mk reads the flow's results and stamps: include flow/flow.mk first)
endif

HANDOFF_DIR ?= build/handoff
HANDOFF_DB ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_SOURCE ?= $(if $(filter file,$(origin HANDOFF_DB)),$(FLOW_STAMPS)/final-$(FLOW_FINAL_HASH),$(HANDOFF_DB))
HANDOFF_THREADS ?= 1
HANDOFF_RUN ?=

HANDOFF_MODES = func shift capture
HANDOFF_CORNERS = slow fast
HANDOFF_GDS = $(HANDOFF_DB:.odb=.gds)
HANDOFF_CLOCK_TREE = $(if $(filter 1_% 2_% 3_%,$(notdir $(HANDOFF_DB))),0,1)

HANDOFF_VIEWS = $(HANDOFF_DIR)/kuduro_bmr.gds $(HANDOFF_DIR)/kuduro_bmr.lef $(HANDOFF_DIR)/kuduro_bmr.v \
  $(HANDOFF_DIR)/kuduro_bmr_pins.rst \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/kuduro_bmr_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/kuduro_bmr_$(mode).sdc) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/kuduro_bmr_$(mode)_$(corner).lib))

# A session writes NAME.part and the recipe renames it, so that a failed session leaves no view behind
handoff_session = mkdir -p $(HANDOFF_DIR)/logs $(dir $@) && \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 KBMR_ROOT=$(CURDIR) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(HANDOFF_DB) \
  HANDOFF_CLOCK_TREE=$(HANDOFF_CLOCK_TREE) $(2) \
  openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS) -log $(HANDOFF_DIR)/logs/$(1).log flow/handoff.tcl \
  > /dev/null || { tail -n 20 $(HANDOFF_DIR)/logs/$(1).log; exit 1; }

.PHONY: handoff handoff-arcs pin-order

handoff: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/checks/abstract.txt
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views of $(HANDOFF_DB) in $(HANDOFF_DIR)"

# LAYOUT
$(HANDOFF_DIR)/kuduro_bmr.gds: $(HANDOFF_SOURCE)
	@test -f $(HANDOFF_GDS) || { echo "handoff: no $(HANDOFF_GDS)"; exit 1; }
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_GDS) $@.part
	cmp $(HANDOFF_GDS) $@.part
	mv $@.part $@

$(HANDOFF_DIR)/kuduro_bmr.lef $(HANDOFF_DIR)/kuduro_bmr.v &: $(HANDOFF_SOURCE) flow/handoff.tcl
	$(call handoff_session,abstract,HANDOFF_VIEW=abstract HANDOFF_CORNERS=slow HANDOFF_OUTPUT=$(HANDOFF_DIR)/kuduro_bmr.part)
	mv $(HANDOFF_DIR)/kuduro_bmr.part.lef $(HANDOFF_DIR)/kuduro_bmr.lef
	mv $(HANDOFF_DIR)/kuduro_bmr.part.v $(HANDOFF_DIR)/kuduro_bmr.v

# The abstract is read back beside the database that it was written from, and its outline, pins, tracks and
# blockages are compared with the layout
$(HANDOFF_DIR)/checks/abstract.txt: $(HANDOFF_DIR)/kuduro_bmr.lef tools/handoff_abstract.tcl
	mkdir -p $(dir $@)
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_LEF=$< HANDOFF_OUTPUT=$@.part \
	  openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS) -log $(HANDOFF_DIR)/logs/check_abstract.log \
	  tools/handoff_abstract.tcl > /dev/null || { tail -n 20 $(HANDOFF_DIR)/logs/check_abstract.log; exit 1; }
	mv $@.part $@

# PIN ORDER
# pin-order rewrites the committed table from the same database, and names the run that made it
$(HANDOFF_DIR)/kuduro_bmr_pins.rst: $(HANDOFF_SOURCE) tools/pin_order.py
	mkdir -p $(HANDOFF_DIR)
	openroad -python -no_init -no_splash tools/pin_order.py $(HANDOFF_DB) $@.part $(if $(HANDOFF_RUN),--run "$(HANDOFF_RUN)")
	mv $@.part $@

pin-order: $(HANDOFF_SOURCE)
	@test -n "$(HANDOFF_RUN)" || { echo "pin-order: name the run, as in make pin-order HANDOFF_RUN='run 04'"; exit 1; }
	openroad -python -no_init -no_splash tools/pin_order.py $(HANDOFF_DB) doc/integration_pins.rst --run "$(HANDOFF_RUN)"

# PARASITICS
$(HANDOFF_DIR)/spef/kuduro_bmr_%.spef: $(HANDOFF_SOURCE) flow/handoff.tcl
	$(call handoff_session,parasitics_$*,HANDOFF_VIEW=parasitics HANDOFF_CORNERS=$* HANDOFF_OUTPUT=$@.part)
	mv $@.part $@

# CONSTRAINTS
# Written with both corners loaded, as the flow sources them, so that each port budget names a register near the
# mean clock arrival at both
$(HANDOFF_DIR)/sdc/kuduro_bmr_%.sdc: $(HANDOFF_SOURCE) flow/handoff.tcl constraints/kuduro_bmr.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/kuduro_bmr_$(corner).spef)
	$(call handoff_session,constraints_$*,HANDOFF_VIEW=constraints HANDOFF_MODE=$* HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_OUTPUT=$@.part)
	mv $@.part $@

# The timing models read the constraints without their driving cells, since write_timing_model would count the
# clock port's driver into every arc
$(HANDOFF_DIR)/models/kuduro_bmr_%.sdc: $(HANDOFF_DIR)/sdc/kuduro_bmr_%.sdc
	mkdir -p $(dir $@)
	sed '/^set_driving_cell/d' $< > $@
	! grep -q set_driving_cell $@

# TIMING MODELS
define handoff_model
$(HANDOFF_DIR)/lib/kuduro_bmr_$(1)_$(2).lib: $(HANDOFF_DIR)/models/kuduro_bmr_$(1).sdc $(HANDOFF_DIR)/spef/kuduro_bmr_$(2).spef \
  $(HANDOFF_SOURCE) flow/handoff.tcl
	$$(call handoff_session,model_$(1)_$(2),HANDOFF_VIEW=model HANDOFF_MODE=$(1) HANDOFF_CORNERS=$(2) HANDOFF_SDC=$$< HANDOFF_OUTPUT=$$@.part)
	mv $$@.part $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(mode),$(corner)))))

# ARC COMPARISON
# A few port arcs of each model against flat timing of the netlist and SPEF under the same constraints, one corner a
# session. HANDOFF_ARC_JOBS sessions run side by side, each on one thread.
HANDOFF_ARC_MODES ?= func shift
HANDOFF_ARC_JOBS ?= 1

handoff-arcs: $(HANDOFF_DIR)/checks/arcs.rst

$(HANDOFF_DIR)/checks/arcs.rst: $(HANDOFF_VIEWS) tools/handoff_arcs.py tools/handoff_arcs.tcl
	mkdir -p $(dir $@)
	$(FLOW_PYTHON) tools/handoff_arcs.py $(HANDOFF_DIR) --modes $(HANDOFF_ARC_MODES) --jobs $(HANDOFF_ARC_JOBS) \
	  --output $@.part $(if $(HANDOFF_RUN),--run "$(HANDOFF_RUN)")
	mv $@.part $@
