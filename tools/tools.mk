# Tool bindings of the build: synthesis by gatesyn, place and route by laypnr, simulation by
# poppy, equivalence by eqcheck. The Makefile and flow/stages.mk call the tools only through
# the variables and rules here.

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# A layout script runs as $(LAYOUT_RUN) SCRIPT, with its settings in the environment.
LAYOUT_RUN := $(LAYOUT_TOOL) -exit -threads $(THREADS)

# The tool's own settings, which every layout stage sources after loading its design
LAYOUT_HOOK := $(CURDIR)/tools/layout_hook.tcl

# Messages that fail a layout step: an SDC object that matches nothing, or a constraint
# left with nothing to act on.
LAYOUT_SDC_MISSES := STA-03[56][0-9]|STA-047[0-9]

# Names that the layout tool gives the cells that it adds, as class:pattern by the step that
# adds them (scripts/growth.tcl): hold and setup repair, electrical repair, logic rebuilt by
# setup repair, the clock tree builder and the port buffer command.
LAYOUT_ADDED_NAMES := hold:hold* setup:rebuffer* electrical:load_slew* logic:remap* clock:clkbuf_* \
  port:input* port:output*

SYNTH_EFFORT ?= medium
EQUIV_WALL ?= 900

# synthesis
# Synthesis times the func mode, with scan_en held, since the scan enable tree is built in
# placement. An SDC command that fails (SDC-002, also a pattern that names nothing) is only
# a warning in the tool, so the log is searched and the netlist withheld.
synth_settings = SYNTH_TOP=$* \
  SYNTH_EFFORT=$(SYNTH_EFFORT) \
  SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIBS_$*)" \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
  SYNTH_PARAMETERS="$(PARAMETERS_$*)" \
  SYNTH_BLACKBOXES="$(BLACKBOXES_$*)" \
  SYNTH_FILES="$(RTL_FILES_$*)" \
  SYNTH_SDC=constraints/$*.sdc \
  SYNTH_SLVT_LIMIT=$(SLVT_LIMIT) \
  SIGNOFF_MODE=func

$(BUILD)/%/synth.stamp: FORCE
	@scripts/stamp.sh $@ '$(SYNTH_TOOL) $(synth_settings)' \
	  tools/synth.tcl constraints/$*.sdc $(RTL_FILES_$*)

$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	@echo "synthesis of $*, log in $(BUILD)/$*/synth/synth.log"
	@rm -rf $(BUILD)/$*/synth
	@mkdir -p $(BUILD)/$*/synth
	@$(synth_settings) \
	SYNTH_OUT=$(BUILD)/$*/synth \
	SYNTH_NETLIST=$(BUILD)/$*/synth/netlist.v \
	SYNTH_THREADS=$(THREADS) \
	$(SYNTH_TOOL) --run-record $(BUILD)/$*/synth/run.json tools/synth.tcl \
	  > $(BUILD)/$*/synth/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/synth/synth.log; exit 1; }
	@if grep -E '\[SDC-[0-9]+\]' $(BUILD)/$*/synth/synth.log; then \
	  echo "synthesis of $*: constraints that did not apply"; exit 1; fi
	@grep -E '\[FLOW-04[0-2]\]|SLVT share' $(BUILD)/$*/synth/synth.log
	@cp constraints/$*.sdc $(BUILD)/$*/synth.sdc
	@cp $(BUILD)/$*/synth/netlist.v $@

# synthesis with the modules kept, for the cells of each unit
# The run writes its netlist and reports into units/, beside the flat run's synth/.
$(BUILD)/%/units/netlist.v: $(BUILD)/%/synth.stamp tools/unit_cells.tcl
	@echo "synthesis of $* with its modules kept, log in $(BUILD)/$*/units/synth.log"
	@rm -rf $(BUILD)/$*/units
	@mkdir -p $(BUILD)/$*/units
	@$(synth_settings) \
	SYNTH_OUT=$(BUILD)/$*/units \
	SYNTH_NETLIST=$(BUILD)/$*/units/kept.v \
	SYNTH_THREADS=$(THREADS) \
	$(SYNTH_TOOL) tools/unit_cells.tcl > $(BUILD)/$*/units/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/units/synth.log; exit 1; }
	@mv $(BUILD)/$*/units/kept.v $@

# placed design gate
# Fails on an unconstrained endpoint, an SDC object that matches nothing, a macro out of
# place and an unconnected supply pin.
check-place-%: $(BUILD)/%/place.odb
	@echo "checks of the placed $*, log in $(BUILD)/$*/reports/check_placed.log"
	@mkdir -p $(BUILD)/$*/reports
	@status=0; \
	CHECK_DB=$< \
	CHECK_SDC=constraints/$*.sdc \
	CHECK_LIBS="$(SLOW_LIBS) $(MACRO_LIBS_$*)" \
	CHECK_REPORTS=$(BUILD)/$*/reports \
	$(LAYOUT_RUN) scripts/check_placed.tcl > $(BUILD)/$*/reports/check_placed.log 2>&1 \
	  || status=$$?; \
	grep -E '^(placed design|Error|unconnected)' $(BUILD)/$*/reports/check_placed.log || true; \
	if grep -E '$(LAYOUT_SDC_MISSES)' $(BUILD)/$*/reports/check_placed.log; then \
	  echo "checks of the placed $*: constraints that match nothing"; status=1; fi; \
	exit $$status

# equivalence of the placed, scan-stitched netlist to the RTL
equiv-%: $(BUILD)/%/place.odb $(BUILD)/%/synth.v
	@echo "equivalence of the placed $* to its RTL"
	@EQUIV_BUILD=$(BUILD) \
	EQUIV_DB=$(BUILD)/$*/place.odb \
	EQUIV_LAYOUT_RUN="$(LAYOUT_RUN)" \
	EQUIV_REMOVE_CELLS="$(PHYSICAL_CELLS)" \
	EQUIV_REMOVE_PORTS="scan_out" \
	EQUIV_LIBS="$(SLOW_LIBS) $(MACRO_LIBS_$*)" \
	EQUIV_FILES="$(RTL_FILES_$*)" \
	EQUIV_PARAMETERS="$(PARAMETERS_$*)" \
	EQUIV_STAGES=$(BUILD)/$*/synth/stages \
	EQUIV_CLOCKS="$(CLOCKS_$*)" \
	EQUIV_CONSTANTS="scan_en:0" \
	EQUIV_THREADS=$(THREADS) \
	EQUIV_WALL=$(EQUIV_WALL) \
	tools/equiv.sh $*
