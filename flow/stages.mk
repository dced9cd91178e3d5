# Layout stages

LAYOUT_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LAYOUT_ROOT := $(abspath $(LAYOUT_FLOW_DIR)/..)
BUILD ?= $(LAYOUT_ROOT)/build
LAYOUT_BUILD ?= $(abspath $(BUILD))
THREADS ?= 8
LAYOUT_RUN ?= openroad -no_init -exit -threads $(THREADS)
ABSTRACT_CORNERS = slow typical fast

SLICE_ABSTRACT = $(LAYOUT_BUILD)/dcoh_slice/abstract

# Views of the routed slice replace those of the placed slice once it exists
SLICE_VIEW_STAGE ?= $(if $(wildcard $(LAYOUT_BUILD)/dcoh_slice/final.odb),final,place)
LAYOUT_PASS = LAYOUT_BUILD=$(LAYOUT_BUILD) LAYOUT_RUN="$(LAYOUT_RUN)" THREADS=$(THREADS) \
  LAYOUT_SDC_MISSES="$(LAYOUT_SDC_MISSES)" LAYOUT_HOOK="$(LAYOUT_HOOK)"
layout_stage = $(MAKE) --no-print-directory -f $(LAYOUT_FLOW_DIR)/stages.mk layout-stage $(LAYOUT_PASS) \
  LAYOUT_LEVEL=$(1) LAYOUT_STAGE=$(2)
layout_stamp = $(MAKE) --no-print-directory -f $(LAYOUT_FLOW_DIR)/stages.mk layout-stamp $(LAYOUT_PASS) \
  LAYOUT_LEVEL=$(1) LAYOUT_STAGE=$(2)

.PRECIOUS: $(LAYOUT_BUILD)/%/floorplan.odb $(LAYOUT_BUILD)/%/pdn.odb $(LAYOUT_BUILD)/%/place.odb \
  $(LAYOUT_BUILD)/%/cts.odb $(LAYOUT_BUILD)/%/route.odb $(LAYOUT_BUILD)/%/eco.odb \
  $(LAYOUT_BUILD)/%/final.odb $(LAYOUT_BUILD)/%/final.gds

.PHONY: place
place: place-dcoh_slice place-dcoh_top

.PHONY: floorplan-% pdn-% place-% cts-% route-% eco-% final-% gds-% abstract-dcoh_slice \
  check-floorplan-% picture-%
floorplan-%: $(LAYOUT_BUILD)/%/floorplan.odb ;
pdn-%: $(LAYOUT_BUILD)/%/pdn.odb ;
place-%: $(LAYOUT_BUILD)/%/place.odb ;
cts-%: $(LAYOUT_BUILD)/%/cts.odb ;
route-%: $(LAYOUT_BUILD)/%/route.odb ;
eco-%: $(LAYOUT_BUILD)/%/eco.odb ;
final-%: $(LAYOUT_BUILD)/%/final.odb ;
gds-%: $(LAYOUT_BUILD)/%/final.gds ;
abstract-dcoh_slice: $(SLICE_ABSTRACT)/dcoh_slice.lef

.PHONY: route
route: gds-dcoh_slice gds-dcoh_top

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

$(LAYOUT_BUILD)/%/cts.stamp: $(LAYOUT_BUILD)/%/place.odb FORCE
	@$(call layout_stamp,$*,cts)

$(LAYOUT_BUILD)/%/route.stamp: $(LAYOUT_BUILD)/%/cts.odb FORCE
	@$(call layout_stamp,$*,route)

$(LAYOUT_BUILD)/%/eco.stamp: $(LAYOUT_BUILD)/%/route.odb FORCE
	@$(call layout_stamp,$*,eco)

$(LAYOUT_BUILD)/%/final.stamp: $(LAYOUT_BUILD)/%/eco.odb FORCE
	@$(call layout_stamp,$*,final)

$(LAYOUT_BUILD)/%/gds.stamp: $(LAYOUT_BUILD)/%/final.odb FORCE
	@$(call layout_stamp,$*,gds)

$(LAYOUT_BUILD)/%/abstract.stamp: $(LAYOUT_BUILD)/%/$(SLICE_VIEW_STAGE).odb FORCE
	@$(call layout_stamp,$*,abstract)

$(LAYOUT_BUILD)/%/floorplan.odb: $(LAYOUT_BUILD)/%/floorplan.stamp
	@$(call layout_stage,$*,floorplan)

$(LAYOUT_BUILD)/%/pdn.odb: $(LAYOUT_BUILD)/%/pdn.stamp
	@$(call layout_stage,$*,pdn)

$(LAYOUT_BUILD)/%/place.odb: $(LAYOUT_BUILD)/%/place.stamp
	@$(call layout_stage,$*,place)

$(LAYOUT_BUILD)/%/cts.odb: $(LAYOUT_BUILD)/%/cts.stamp
	@$(call layout_stage,$*,cts)

$(LAYOUT_BUILD)/%/route.odb: $(LAYOUT_BUILD)/%/route.stamp
	@$(call layout_stage,$*,route)

$(LAYOUT_BUILD)/%/eco.odb: $(LAYOUT_BUILD)/%/eco.stamp
	@$(call layout_stage,$*,eco)

$(LAYOUT_BUILD)/%/final.odb: $(LAYOUT_BUILD)/%/final.stamp
	@$(call layout_stage,$*,final)

$(LAYOUT_BUILD)/%/final.gds: $(LAYOUT_BUILD)/%/gds.stamp
	@$(MAKE) --no-print-directory -f $(LAYOUT_FLOW_DIR)/stages.mk layout-gds $(LAYOUT_PASS) LAYOUT_LEVEL=$*

# One session for each corner's view
$(SLICE_ABSTRACT)/dcoh_slice.lef: $(LAYOUT_BUILD)/dcoh_slice/abstract.stamp
	@for corner in $(ABSTRACT_CORNERS); do \
	  $(call layout_stage,dcoh_slice,abstract) CORNER=$$corner LAYOUT_LOG=abstract_$$corner || exit 1; \
	done

# Chain order judged before routing
# The clock tree stage is run again without hold repair, in a folder and with a stamp of its
# own, and reports each chain link's hold slack by where its clock paths part. Nothing routes
# from that folder.
judge_pass = BUILD_DIR=$(LAYOUT_BUILD)/$(1)/order PLACED_DB=$(LAYOUT_BUILD)/$(1)/place.odb CTS_HOLD_REPAIR=0
.PHONY: order-%
order-%: $(LAYOUT_BUILD)/%/order/cts.odb ;

$(LAYOUT_BUILD)/%/order/cts.stamp: $(LAYOUT_BUILD)/%/place.odb FORCE
	@$(call layout_stamp,$*,cts) $(call judge_pass,$*)

$(LAYOUT_BUILD)/%/order/cts.odb: $(LAYOUT_BUILD)/%/order/cts.stamp
	@$(call layout_stage,$*,cts) $(call judge_pass,$*)

# The top places the hardened slice by its abstract and merges the slice's own GDS
$(addprefix $(LAYOUT_BUILD)/dcoh_top/,floorplan.stamp pdn.stamp place.stamp cts.stamp route.stamp \
  eco.stamp final.stamp order/cts.stamp): $(SLICE_ABSTRACT)/dcoh_slice.lef
$(LAYOUT_BUILD)/dcoh_top/gds.stamp: $(LAYOUT_BUILD)/dcoh_slice/final.gds

# The top is timed and routed over the routed slice alone. Its stages after placement route
# the slice in a make of their own first, and then run again to see its views.
ifneq ($(SLICE_VIEW_STAGE),final)
$(addsuffix -dcoh_top,cts route eco final gds):
	@$(MAKE) --no-print-directory final-dcoh_slice
	@$(MAKE) --no-print-directory $@ SLICE_VIEW_STAGE=final
$(addprefix $(LAYOUT_BUILD)/dcoh_top/,cts.stamp route.stamp eco.stamp final.stamp gds.stamp):
	@echo "the top's $(basename $(notdir $@)) needs the routed slice's views: make $(basename $(notdir $@))-dcoh_top"
	@exit 1
endif

check-floorplan-%: $(LAYOUT_BUILD)/%/place.odb
	@$(MAKE) --no-print-directory -f $(LAYOUT_FLOW_DIR)/stages.mk layout-check $(LAYOUT_PASS) LAYOUT_LEVEL=$*

# Picture of the level at its latest stage, routed or placed, drawn by OpenROAD itself
picture-%:
	@$(MAKE) --no-print-directory -f $(LAYOUT_FLOW_DIR)/stages.mk layout-picture $(LAYOUT_PASS) LAYOUT_LEVEL=$* \
	  PICTURE_STAGE=$(if $(wildcard $(LAYOUT_BUILD)/$*/final.def),final,place)

# One stage of one level, with that level's settings
ifdef LAYOUT_LEVEL
FLOW_DIR = $(LAYOUT_FLOW_DIR)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
include $(LAYOUT_FLOW_DIR)/$(LAYOUT_LEVEL).mk
export NUM_CORES = $(THREADS)
export FLOW_DIR PLATFORM_DIR SLICE_ABSTRACT SLICE_VIEW_STAGE
export BUILD_DIR = $(LAYOUT_BUILD)/$(LAYOUT_LEVEL)
export PLACED_DB ?= $(BUILD_DIR)/place.odb
export CTS_HOLD_REPAIR ?= 1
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

# GDS of the routed level, streamed and merged by KLayout
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_FILES = $(foreach tag,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
.PHONY: layout-gds
layout-gds:
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	@echo "$(LAYOUT_LEVEL): gds, log in $(BUILD_DIR)/logs/gds.log"
	@start=$$(date +%s); \
	$(GDS_PYTHON) $(FLOW_DIR)/gds_merge.py --def $(BUILD_DIR)/final.def \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(CELL_LEFS) $(ADDITIONAL_LEFS) \
	  --gds $(GDS_FILES) $(ADDITIONAL_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --top $(DESIGN_NAME) --out $(BUILD_DIR)/final.gds > $(BUILD_DIR)/logs/gds.log 2>&1; \
	status=$$?; \
	echo "gds $$(( $$(date +%s) - start )) s, exit $$status" >> $(BUILD_DIR)/reports/stage_times.rpt; \
	if [ $$status -ne 0 ]; then tail -n 20 $(BUILD_DIR)/logs/gds.log; rm -f $(BUILD_DIR)/final.gds; fi; \
	exit $$status

.PHONY: layout-picture
PICTURE_STAGE ?= place
layout-picture: $(BUILD_DIR)/$(PICTURE_STAGE).def
	LEFS="$(CELL_LEFS) $(ADDITIONAL_LEFS)" DEF=$< PICTURE=$(BUILD_DIR)/$(PICTURE_STAGE).png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(LAYOUT_ROOT)/scripts/layout_picture.tcl \
	  > $(BUILD_DIR)/logs/picture.log 2>&1
	@echo "picture in $(BUILD_DIR)/$(PICTURE_STAGE).png"

# Inputs of each stage, besides the settings, constraints and macro views of its level
floorplan_inputs = $(NETLIST) $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/scan_swap.tcl $(FLOORPLAN_TCL) \
  $(PIN_PLACEMENT_TCL)
pdn_inputs = $(BUILD_DIR)/floorplan.odb $(FLOW_DIR)/pdn.tcl $(PDN_TCL)
place_inputs = $(BUILD_DIR)/pdn.odb $(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan_stitch.tcl $(PIN_PLACEMENT_TCL)
corner_libs = $(sort $(foreach corner,$(REPAIR_CORNERS),$(subst @CORNER@,$(corner),$(ADDITIONAL_LIBS))))
cts_inputs = $(PLACED_DB) $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/report.tcl $(CTS_TCL) $(corner_libs) \
  $(FLOW_DIR)/scan_tree.tcl $(FLOW_DIR)/scan_order.tcl $(FLOW_DIR)/scan_links.tcl $(FLOW_DIR)/port_clocks.tcl
route_inputs = $(BUILD_DIR)/cts.odb $(FLOW_DIR)/route.tcl $(FLOW_DIR)/report.tcl $(corner_libs)
eco_inputs = $(BUILD_DIR)/route.odb $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/report.tcl $(corner_libs) $(LAYOUT_ECO_TCL)
final_inputs = $(BUILD_DIR)/eco.odb $(FLOW_DIR)/final.tcl $(FLOW_DIR)/report.tcl $(corner_libs)
gds_inputs = $(BUILD_DIR)/final.odb $(FLOW_DIR)/gds_merge.py $(GDS_FILES) $(ADDITIONAL_GDS)
abstract_inputs = $(BUILD_DIR)/$(SLICE_VIEW_STAGE).odb $(FLOW_DIR)/abstract.tcl

.PHONY: layout-stamp
layout-stamp:
	@cd $(LAYOUT_ROOT) && scripts/stamp.sh $(BUILD_DIR)/$(LAYOUT_STAGE).stamp '$(PLATFORM_DIR)' \
	  $($(LAYOUT_STAGE)_inputs) $(FLOW_DIR)/load.tcl $(FLOW_DIR)/port_buffers.tcl $(LAYOUT_HOOK) $(FLOW_DIR)/$(LAYOUT_LEVEL).mk $(SDC_FILE) \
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
