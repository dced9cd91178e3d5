# Layout stages

LAYOUT_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LAYOUT_ROOT := $(abspath $(LAYOUT_FLOW_DIR)/..)
BUILD ?= $(LAYOUT_ROOT)/build
LAYOUT_BUILD ?= $(abspath $(BUILD))
THREADS ?= 8
LAYOUT_RUN ?= openroad -no_init -exit -threads $(THREADS)
ABSTRACT_CORNERS = slow typical fast

SLICE_ABSTRACT = $(LAYOUT_BUILD)/dcoh_slice/abstract
LAYOUT_PASS = LAYOUT_BUILD=$(LAYOUT_BUILD) LAYOUT_RUN="$(LAYOUT_RUN)" THREADS=$(THREADS) \
  LAYOUT_SDC_MISSES="$(LAYOUT_SDC_MISSES)"
layout_stage = $(MAKE) --no-print-directory -f $(LAYOUT_FLOW_DIR)/stages.mk layout-stage $(LAYOUT_PASS) \
  LAYOUT_LEVEL=$(1) LAYOUT_STAGE=$(2)
layout_stamp = $(MAKE) --no-print-directory -f $(LAYOUT_FLOW_DIR)/stages.mk layout-stamp $(LAYOUT_PASS) \
  LAYOUT_LEVEL=$(1) LAYOUT_STAGE=$(2)

.PRECIOUS: $(LAYOUT_BUILD)/%/floorplan.odb $(LAYOUT_BUILD)/%/pdn.odb $(LAYOUT_BUILD)/%/place.odb

.PHONY: place
place: place-dcoh_slice place-dcoh_top

.PHONY: floorplan-% pdn-% place-% abstract-dcoh_slice check-floorplan-% picture-%
floorplan-%: $(LAYOUT_BUILD)/%/floorplan.odb ;
pdn-%: $(LAYOUT_BUILD)/%/pdn.odb ;
place-%: $(LAYOUT_BUILD)/%/place.odb ;
abstract-dcoh_slice: $(SLICE_ABSTRACT)/dcoh_slice.lef

# A stage is redone when the content of its inputs changes, as its stamp records, and not
# for their dates. The stamp is made after the stage before, whose output it also holds.
.PHONY: FORCE
FORCE:

$(LAYOUT_BUILD)/%/floorplan.stamp: $(LAYOUT_BUILD)/%/synth.v FORCE
	@$(call layout_stamp,$*,floorplan)

$(LAYOUT_BUILD)/%/pdn.stamp: $(LAYOUT_BUILD)/%/floorplan.odb FORCE
	@$(call layout_stamp,$*,pdn)

$(LAYOUT_BUILD)/%/place.stamp: $(LAYOUT_BUILD)/%/pdn.odb FORCE
	@$(call layout_stamp,$*,place)

$(LAYOUT_BUILD)/%/abstract.stamp: $(LAYOUT_BUILD)/%/place.odb FORCE
	@$(call layout_stamp,$*,abstract)

$(LAYOUT_BUILD)/%/floorplan.odb: $(LAYOUT_BUILD)/%/floorplan.stamp
	@$(call layout_stage,$*,floorplan)

$(LAYOUT_BUILD)/%/pdn.odb: $(LAYOUT_BUILD)/%/pdn.stamp
	@$(call layout_stage,$*,pdn)

$(LAYOUT_BUILD)/%/place.odb: $(LAYOUT_BUILD)/%/place.stamp
	@$(call layout_stage,$*,place)

# One session for each corner's view
$(SLICE_ABSTRACT)/dcoh_slice.lef: $(LAYOUT_BUILD)/dcoh_slice/abstract.stamp
	@for corner in $(ABSTRACT_CORNERS); do \
	  $(call layout_stage,dcoh_slice,abstract) CORNER=$$corner LAYOUT_LOG=abstract_$$corner || exit 1; \
	done

# The top places the hardened slice by its abstract
$(addprefix $(LAYOUT_BUILD)/dcoh_top/,floorplan.stamp pdn.stamp place.stamp): $(SLICE_ABSTRACT)/dcoh_slice.lef

check-floorplan-%: $(LAYOUT_BUILD)/%/place.odb
	@$(MAKE) --no-print-directory -f $(LAYOUT_FLOW_DIR)/stages.mk layout-check $(LAYOUT_PASS) LAYOUT_LEVEL=$*

# Picture of the placed level, drawn by OpenROAD itself
picture-%: $(LAYOUT_BUILD)/%/place.odb
	@$(MAKE) --no-print-directory -f $(LAYOUT_FLOW_DIR)/stages.mk layout-picture $(LAYOUT_PASS) LAYOUT_LEVEL=$*

# One stage of one level, with that level's settings
ifdef LAYOUT_LEVEL
FLOW_DIR = $(LAYOUT_FLOW_DIR)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
include $(LAYOUT_FLOW_DIR)/$(LAYOUT_LEVEL).mk
export NUM_CORES = $(THREADS)
export FLOW_DIR PLATFORM_DIR SLICE_ABSTRACT
export BUILD_DIR = $(LAYOUT_BUILD)/$(LAYOUT_LEVEL)
export NETLIST ?= $(BUILD_DIR)/synth.v
export SDC_FILE ?= $(LAYOUT_ROOT)/constraints/$(LAYOUT_LEVEL).sdc
export CORNER ?= slow
LAYOUT_LOG ?= $(LAYOUT_STAGE)
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

.PHONY: layout-check
layout-check:
	python3 $(LAYOUT_ROOT)/scripts/check_floorplan.py --def $(BUILD_DIR)/place.def \
	  --settings $(FLOW_DIR)/$(LAYOUT_LEVEL).mk --limits $(LAYOUT_ROOT)/signoff/$(LAYOUT_LEVEL).limits.toml \
	  --lef $(CELL_LEFS) $(ADDITIONAL_LEFS)

.PHONY: layout-picture
layout-picture:
	LEFS="$(CELL_LEFS) $(ADDITIONAL_LEFS)" DEF=$(BUILD_DIR)/place.def PICTURE=$(BUILD_DIR)/place.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(LAYOUT_ROOT)/scripts/layout_picture.tcl \
	  > $(BUILD_DIR)/logs/picture.log 2>&1
	@echo "picture in $(BUILD_DIR)/place.png"

# Inputs of each stage, besides the settings, constraints and macro views of its level
floorplan_inputs = $(NETLIST) $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/scan_swap.tcl $(FLOORPLAN_TCL) \
  $(PIN_PLACEMENT_TCL)
pdn_inputs = $(BUILD_DIR)/floorplan.odb $(FLOW_DIR)/pdn.tcl $(PDN_TCL)
place_inputs = $(BUILD_DIR)/pdn.odb $(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan_stitch.tcl $(PIN_PLACEMENT_TCL)
abstract_inputs = $(BUILD_DIR)/place.odb $(FLOW_DIR)/abstract.tcl

.PHONY: layout-stamp
layout-stamp:
	@cd $(LAYOUT_ROOT) && scripts/stamp.sh $(BUILD_DIR)/$(LAYOUT_STAGE).stamp '$(PLATFORM_DIR)' \
	  $($(LAYOUT_STAGE)_inputs) $(FLOW_DIR)/load.tcl $(FLOW_DIR)/$(LAYOUT_LEVEL).mk $(SDC_FILE) \
	  $(ADDITIONAL_LEFS) $(subst @CORNER@,$(CORNER),$(ADDITIONAL_LIBS))

# A stage fails on its own error and on a constraint that matches nothing
.PHONY: layout-stage
layout-stage:
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	@echo "$(LAYOUT_LEVEL): $(LAYOUT_LOG), log in $(BUILD_DIR)/logs/$(LAYOUT_LOG).log"
	@start=$$(date +%s); \
	$(LAYOUT_RUN) $(FLOW_DIR)/$(LAYOUT_STAGE).tcl > $(BUILD_DIR)/logs/$(LAYOUT_LOG).log 2>&1; \
	status=$$?; \
	if [ -n '$(LAYOUT_SDC_MISSES)' ] && grep -E '$(LAYOUT_SDC_MISSES)' $(BUILD_DIR)/logs/$(LAYOUT_LOG).log; then \
	  echo "$(LAYOUT_LEVEL) $(LAYOUT_LOG): constraints that match nothing"; status=1; fi; \
	echo "$(LAYOUT_LOG) $$(( $$(date +%s) - start )) s, exit $$status" >> $(BUILD_DIR)/reports/stage_times.rpt; \
	if [ $$status -ne 0 ]; then tail -n 20 $(BUILD_DIR)/logs/$(LAYOUT_LOG).log; fi; \
	exit $$status
endif
