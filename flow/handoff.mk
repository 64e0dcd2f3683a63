# HAND-OFF VIEWS
# Each view is written in an OpenROAD session of its own, the timing views one corner a session, so make -j3
# handoff builds three at a time. The views follow the final stage's stamp. HANDOFF_RESULTS, HANDOFF_STAGE and
# HANDOFF_SOURCE point them at another database (a placed one gets estimated parasitics and ideal clocks).
ifndef FLOW_RESULTS
$(error flow/handoff.mk reads the flow's results and stamps: include flow/flow.mk first)
endif

HANDOFF_DIR ?= build/handoff
HANDOFF_RESULTS ?= $(FLOW_RESULTS)
HANDOFF_STAGE ?= 6_final
HANDOFF_SOURCE ?= $(FLOW_STAMPS)/final-$(FLOW_FINAL_HASH)
HANDOFF_THREADS ?= 1
HANDOFF_RUN ?=

HANDOFF_MODES = func shift capture
HANDOFF_CORNERS = slow fast
HANDOFF_DB = $(HANDOFF_RESULTS)/$(HANDOFF_STAGE).odb
HANDOFF_CLOCK_TREE = $(if $(filter 1_% 2_% 3_%,$(HANDOFF_STAGE)),0,1)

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

.PHONY: handoff pin-order

handoff: $(HANDOFF_VIEWS)
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views of $(HANDOFF_DB) in $(HANDOFF_DIR)"

# LAYOUT
$(HANDOFF_DIR)/kuduro_bmr.gds: $(HANDOFF_SOURCE)
	@test -f $(HANDOFF_RESULTS)/$(HANDOFF_STAGE).gds || { echo "handoff: no $(HANDOFF_RESULTS)/$(HANDOFF_STAGE).gds"; exit 1; }
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_RESULTS)/$(HANDOFF_STAGE).gds $@

$(HANDOFF_DIR)/kuduro_bmr.lef $(HANDOFF_DIR)/kuduro_bmr.v &: $(HANDOFF_SOURCE) flow/handoff.tcl
	$(call handoff_session,abstract,HANDOFF_VIEW=abstract HANDOFF_CORNERS=slow HANDOFF_OUTPUT=$(HANDOFF_DIR)/kuduro_bmr.part)
	mv $(HANDOFF_DIR)/kuduro_bmr.part.lef $(HANDOFF_DIR)/kuduro_bmr.lef
	mv $(HANDOFF_DIR)/kuduro_bmr.part.v $(HANDOFF_DIR)/kuduro_bmr.v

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
