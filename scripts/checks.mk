# Own checks of the built levels

# The checks read what the build holds and never rebuild a level, so a missing layout fails
# them. Each takes the latest stage of a level that the build holds.
CHECKS_OUT ?= $(BUILD)/checks
LAYOUT_STAGES := final eco route cts place
TREE_STAGES := final eco route cts
CHECK_TIMEOUT ?= 1800
KIT_CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell
SLICE_VIEWS = $(BUILD)/dcoh_slice/abstract
CHECK_NAMES := slvt floorplan utilization scan chains reset-x epoch skew flat-timing flat-ir power-sources reset-release grid-plan \
  growth growth-targets

include tools/checks.mk

.PHONY: checks checks-bad checks-netlists $(foreach name,$(CHECK_NAMES),check-$(name) check-$(name)-bad)
checks: $(addprefix check-,$(CHECK_NAMES))
checks-bad: $(foreach name,$(CHECK_NAMES),check-$(name)-bad) unit-cells-bad

# make functions
# first_of gives the first file that exists, or else the last one named, whose absence the
# check then reports. A layout script passes only when it reaches its closing line with no
# failure, and a bad case only when its check fails with the line that the case is made for.
first_of = $$(for file in $(1); do [ -e $$file ] && { echo $$file; exit; }; done; echo $(lastword $(1)))
latest = $(call first_of,$(foreach stage,$(LAYOUT_STAGES),$(BUILD)/$(1)/$(stage).$(2)))
quoted = $(foreach word,$(1),'$(word)')
corner_libs.slow = $(SLOW_LIBS)
corner_libs.fast = $(FAST_LIBS)
all_macro_libs = $(foreach level,$(LEVELS),$(MACRO_LIBS_$(level)))

layout_check = result=0; $(1) timeout $(CHECK_TIMEOUT) $(LAYOUT_RUN) $(2) > $(3) 2>&1 || result=$$?; \
  grep -E '^(PASS|FAIL|ERROR|Error|NOTE|FIGURE)|: [0-9]+ passed, ' $(3) || true; \
  [ $$result -eq 0 ] && grep -qE ': [0-9]+ passed, 0 failed$$' $(3)

expect_failure = mkdir -p $(CHECKS_OUT)/bad; result=0; \
  $(2) > $(CHECKS_OUT)/bad/$(1).log 2>&1 || result=$$?; \
  grep -E '^(PASS|FAIL|ERROR|Error|FIGURE)' $(CHECKS_OUT)/bad/$(1).log || true; \
  if [ $$result -ne 0 ] && grep -qE '^FAIL .*$(3)' $(CHECKS_OUT)/bad/$(1).log; then \
    echo "check-$(1) fails on its bad case, as it must"; \
  else \
    echo "check-$(1) does not fail on its bad case (exit $$result), log in $(CHECKS_OUT)/bad/$(1).log"; \
    exit 1; \
  fi

# netlists of the latest layouts, without taps and fill
checks-netlists:
	@$(foreach level,$(LEVELS),mkdir -p $(CHECKS_OUT)/$(level); \
	  rm -f $(CHECKS_OUT)/$(level)/netlist.v; \
	  database=$(call latest,$(level),odb); \
	  echo "netlist of $$database"; \
	  EQUIV_DB=$$database EQUIV_NETLIST=$(CHECKS_OUT)/$(level)/netlist.v EQUIV_REMOVE_CELLS="$(PHYSICAL_CELLS)" \
	  timeout $(CHECK_TIMEOUT) $(LAYOUT_RUN) scripts/write_netlist.tcl > $(CHECKS_OUT)/$(level)/netlist.log 2>&1 \
	  || { tail -n 5 $(CHECKS_OUT)/$(level)/netlist.log; exit 1; };)

# reset release into the slices
# The top's constraints take the hold check off the paths into each slice's rst_n and wrstn
# pins, since the slice synchronizes both again. The check holds the slice's routed netlist
# to that: each reset input reaches only the asynchronous pins of its synchronizer's stages
# and the synchronizer's test bypass gate.
RESET_RELEASE_PORTS := --port rst_n --sync u_reset_sync --port wrstn --sync u_test_port.u_reset_sync

check-reset-release:
	@mkdir -p $(CHECKS_OUT)
	@python3 scripts/check_reset_release.py --netlist $(BUILD)/dcoh_slice/final.v --level dcoh_slice \
	  $(RESET_RELEASE_PORTS) | tee $(CHECKS_OUT)/reset_release.log

check-reset-release-bad:
	@$(call expect_failure,reset-release,python3 scripts/check_reset_release.py \
	  --netlist tests/cases/reset_release_extra_load.v --level extra_load --port rst_n --sync u_reset_sync,reset-release extra_load)

# SLVT share
check-slvt:
	@mkdir -p $(CHECKS_OUT)
	@python3 scripts/check_slvt.py \
	  $(foreach level,$(LEVELS),--level $(level) $(call latest,$(level),def)) \
	  --macros $(MACROS_dcoh_slice) $(MACROS_dcoh_top) --physical $(call quoted,$(PHYSICAL_CELLS)) \
	  --limit $(SLVT_LIMIT) | tee $(CHECKS_OUT)/slvt.log

check-slvt-bad:
	@$(call expect_failure,slvt,python3 scripts/check_slvt.py --level slvt_heavy tests/cases/slvt_heavy.def \
	  --physical $(call quoted,$(PHYSICAL_CELLS)) --limit $(SLVT_LIMIT),slvt slvt_heavy)

# outline, channels and utilization
# The floorplan check holds the placed utilization. This adds the slice's target and outline,
# the channels between the slices and the utilization after the clock tree and routing.
SLICE_UTILIZATION := 53
SLICE_SQUARE_PCT := 2
SLICE_CHANNEL_UM := 12
level_lefs.dcoh_slice = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_dcoh_slice)
level_lefs.dcoh_top = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_dcoh_top) $(SLICE_VIEWS)/dcoh_slice.lef
utilization_limits.dcoh_slice = --target $(SLICE_UTILIZATION) --square $(SLICE_SQUARE_PCT)
utilization_limits.dcoh_top = --channel $(SLICE_CHANNEL_UM)

check-utilization:
	@mkdir -p $(CHECKS_OUT)
	@rm -f $(CHECKS_OUT)/utilization.log
	@status=0; \
	$(foreach level,$(LEVELS),layout=$(call latest,$(level),def); \
	  grown=$$([ "$${layout##*/}" = place.def ] || echo --utilization); \
	  python3 scripts/check_utilization.py --level $(level) --def $$layout --settings flow/$(level).mk \
	    --lef $(level_lefs.$(level)) $(utilization_limits.$(level)) $$grown \
	    | tee -a $(CHECKS_OUT)/utilization.log || status=1;) \
	exit $$status

check-utilization-bad:
	@$(call expect_failure,utilization,python3 scripts/check_utilization.py --level wide_channel \
	  --def tests/cases/utilization_wide_channel.def --settings tests/cases/utilization_wide_channel.mk \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_dcoh_top) --channel $(SLICE_CHANNEL_UM),block channels)

# floorplan of the latest layout
# The placed check (make check-floorplan-LEVEL) holds the placed layout to its floorplan. This
# holds each level's latest layout to the same targets: halos, pin sides, macro orientation,
# routing layers and the M6 band. Utilization and the chains, which grow after placement, have
# checks of their own above and below.
FLOORPLAN_ITEMS := halos pin-sides orientation layers band
floorplan_cases = tests/cases/floorplan_turned
floorplan_case = python3 scripts/check_floorplan.py --def $(floorplan_cases)/turned.def \
  --settings $(floorplan_cases)/turned.mk --limits signoff/dcoh_top.limits.toml \
  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_dcoh_top) --only $(FLOORPLAN_ITEMS)

check-floorplan:
	@mkdir -p $(CHECKS_OUT)
	@rm -f $(CHECKS_OUT)/floorplan.log
	@status=0; \
	$(foreach level,$(LEVELS),layout=$(call latest,$(level),def); \
	  echo "$(level): $$layout" | tee -a $(CHECKS_OUT)/floorplan.log; \
	  python3 scripts/check_floorplan.py --def $$layout --settings flow/$(level).mk \
	    --limits signoff/$(level).limits.toml --lef $(level_lefs.$(level)) --only $(FLOORPLAN_ITEMS) \
	    | tee -a $(CHECKS_OUT)/floorplan.log || status=1;) \
	exit $$status

check-floorplan-bad:
	@$(call expect_failure,floorplan_pins,$(floorplan_case),pin sides: .*acc_req_valid.1. on the right edge)
	@$(call expect_failure,floorplan_orientation,$(floorplan_case),macro orientation: .*recall_west is R0)

# scan shift through every chain
SCAN_CHAINS.dcoh_slice := 9
SCAN_CHAINS.dcoh_top := 19
SCAN_HOLD.dcoh_slice := scan_en=1 test_mode=1 rst_n=1 wrstn=1
SCAN_HOLD.dcoh_top := scan_en=1 test_mode=1 rst_n=1 csr_rst_n=1 wrstn=1
scan_netlists.dcoh_slice = $(CHECKS_OUT)/dcoh_slice/netlist.v
scan_netlists.dcoh_top = $(CHECKS_OUT)/dcoh_top/netlist.v $(CHECKS_OUT)/dcoh_slice/netlist.v
scan_models.dcoh_slice = $(foreach macro,$(MACROS_dcoh_slice),models/$(macro).v)
scan_models.dcoh_top = $(foreach macro,$(MACROS_dcoh_top) $(MACROS_dcoh_slice),models/$(macro).v)

check-scan: checks-netlists
	@status=0; \
	$(foreach level,$(LEVELS),python3 scripts/scan_shift.py --top $(level) --netlist $(scan_netlists.$(level)) \
	  --models $(scan_models.$(level)) --kit-models $(KIT_CELL_MODELS) --chains $(SCAN_CHAINS.$(level)) \
	  --clocks $(CLOCKS_$(level)) --set $(SCAN_HOLD.$(level)) --simulate '$(CHECK_SIMULATE)' \
	  --timeout $(CHECK_TIMEOUT) --work $(CHECKS_OUT)/$(level)/scan | tee $(CHECKS_OUT)/$(level)/scan.log \
	  || status=1;) \
	exit $$status

check-scan-bad:
	@$(call expect_failure,scan,python3 scripts/scan_shift.py --top scan_broken \
	  --netlist tests/cases/scan_broken_chain.v --kit-models $(KIT_CELL_MODELS) --chains 2 --clocks clk \
	  --set scan_en=1 --simulate '$(CHECK_SIMULATE)' --timeout $(CHECK_TIMEOUT) --work $(CHECKS_OUT)/bad/scan,chain 1)

# scan chain order on the latest layout
# The placed check traces the chains as placement stitched them. This traces them again on
# the latest stage, through hold buffers and lock-up latches, and writes the order that test
# pattern generation needs.
chain_order = $(CHECKS_OUT)/$(1)/scan_chains.tsv
chain_cases = tests/cases/scan_chains
chain_case = python3 scripts/check_floorplan.py --only chains --def $(chain_cases)/$(1).def \
  --settings $(chain_cases)/chains.mk --lef $(TECH_LEF) $(CELL_LEFS) --order-out $(CHECKS_OUT)/bad/scan_chains_$(1).tsv

check-chains:
	@status=0; \
	$(foreach level,$(LEVELS),mkdir -p $(CHECKS_OUT)/$(level); \
	  python3 scripts/check_floorplan.py --only chains --def $(call latest,$(level),def) \
	    --settings flow/$(level).mk --limits signoff/$(level).limits.toml --lef $(level_lefs.$(level)) \
	    --order-out $(call chain_order,$(level)) | tee $(CHECKS_OUT)/$(level)/scan_chains.log || status=1;) \
	exit $$status

check-chains-bad:
	@$(call expect_failure,chains,$(call chain_case,sync_end),chain 0 ends on a synchronizer)
	@$(call expect_failure,chains-broken,$(call chain_case,broken),chain 1: 0 next stages after flop2)

# control outputs after reset, in four states
# clk and csr_clk run phase aligned, and wrck starts apart from both.
RESET_CLOCKS := clk:1176:1000 csr_clk:2352:1000 wrck:20000:1300
RESET_RESETS := rst_n csr_rst_n wrstn
RESET_HOLD := d2h_req_ready=1 d2h_rsp_ready=1 axil_bready=1 axil_rready=1
RESET_JUDGED := *_valid *_ready mc_credit_init axil_*valid axil_*ready wsp_wso
reset_models = $(foreach macro,$(MACROS_dcoh_top) $(MACROS_dcoh_slice),models/$(macro).v)
reset_run = python3 scripts/reset_x.py --top dcoh_top --kind $(1) --files $(2) --kit-models $(KIT_CELL_MODELS) \
  --clocks $(RESET_CLOCKS) --resets $(RESET_RESETS) --set $(RESET_HOLD) --judge $(call quoted,$(RESET_JUDGED)) \
  --simulate '$(CHECK_SIMULATE)' --timeout $(CHECK_TIMEOUT) --work $(CHECKS_OUT)/dcoh_top/reset_$(1)

check-reset-x: checks-netlists
	@status=0; \
	$(call reset_run,rtl,$(RTL_FILES_dcoh_top) $(reset_models)) | tee $(CHECKS_OUT)/dcoh_top/reset_rtl.log \
	  || status=1; \
	$(call reset_run,netlist,$(scan_netlists.dcoh_top) $(reset_models)) | tee $(CHECKS_OUT)/dcoh_top/reset_netlist.log \
	  || status=1; \
	exit $$status

# the epoch across resets of the core and register domains, on the RTL
epoch_run = python3 scripts/epoch_resets.py --top dcoh_top --files $(RTL_FILES_dcoh_top) $(reset_models) \
  --kit-models $(KIT_CELL_MODELS) \
  --simulate '$(CHECK_SIMULATE)' --timeout $(CHECK_TIMEOUT)

check-epoch:
	@mkdir -p $(CHECKS_OUT)/dcoh_top
	@$(epoch_run) --work $(CHECKS_OUT)/dcoh_top/epoch | tee $(CHECKS_OUT)/dcoh_top/epoch.log

check-epoch-bad:
	@$(call expect_failure,epoch,$(epoch_run) --work $(CHECKS_OUT)/bad/epoch \
	  --edit tests/cases/epoch_flip_on_joint_release.edit,epoch dcoh_top power-up)

check-reset-x-bad:
	@$(call expect_failure,reset-x,python3 scripts/reset_x.py --top reset_unreset --kind rtl \
	  --files tests/cases/reset_x_unreset.sv --clocks clk:1176:1000 --resets rst_n --judge '*_valid' '*_ready' \
	  --simulate '$(CHECK_SIMULATE)' --timeout $(CHECK_TIMEOUT) --work $(CHECKS_OUT)/bad/reset_x,out_valid)

# clock skew and insertion delay, on a layout with its trees
# csr_clk and clk are timed as one, so their mean insertion delays at the top's flops must
# agree within 50 ps.
SKEW_CORNERS := slow fast
SKEW_BOUND := 50
SKEW_PAIRS.dcoh_top := clk:csr_clk
SKEW_ROOT_FANOUT := 16
skew_libs.dcoh_slice = $(MACRO_LIBS_dcoh_slice)
skew_libs.dcoh_top = $(MACRO_LIBS_dcoh_top) $(SLICE_VIEWS)/dcoh_slice_$(1).lib
skew_env = SKEW_LEVEL=$(1) SKEW_CORNER=$(2) SKEW_LIBS="$(corner_libs.$(2)) $(call skew_libs.$(1),$(2))" \
  SKEW_SDC=constraints/$(1).sdc SKEW_PAIRS="$(SKEW_PAIRS.$(1))" SKEW_BOUND=$(SKEW_BOUND) \
  SKEW_ROOT_FANOUT=$(SKEW_ROOT_FANOUT) SKEW_FIGURES=$(CHECKS_OUT)/$(1)/skew_$(2).tsv

# A stage's own parasitics serve where the flow wrote them, and placement estimates otherwise.
check-skew:
	@status=0; \
	$(foreach level,$(LEVELS),mkdir -p $(CHECKS_OUT)/$(level); \
	  database=$(call first_of,$(foreach stage,$(TREE_STAGES),$(BUILD)/$(level)/$(stage).odb)); \
	  spef=$${database%.odb}.spef; [ -e $$spef ] || spef=; \
	  if [ -e $$database ]; then \
	    $(foreach corner,$(SKEW_CORNERS),{ $(call layout_check,$(call skew_env,$(level),$(corner)) \
	      SKEW_DB=$$database SKEW_SPEF=$$spef,scripts/check_skew.tcl,$(CHECKS_OUT)/$(level)/skew_$(corner).log); } \
	      || status=1;) \
	  else \
	    echo "ERROR skew $(level): none of $(addsuffix .odb,$(TREE_STAGES)) in $(BUILD)/$(level), so no clock tree"; \
	    status=1; \
	  fi;) \
	exit $$status

check-skew-bad:
	@$(call expect_failure,skew,$(call skew_env,skew_late,slow) SKEW_LIBS="$(SLOW_LIBS)" \
	  SKEW_SDC=tests/cases/skew_late_register_clock.sdc SKEW_PAIRS=clk:csr_clk SKEW_LEFS="$(TECH_LEF) $(CELL_LEFS)" \
	  SKEW_DB=tests/cases/skew_late_register_clock.def SKEW_FIGURES=$(CHECKS_OUT)/bad/skew.tsv \
	  timeout $(CHECK_TIMEOUT) $(LAYOUT_RUN) scripts/check_skew.tcl,csr_clk against clk)

# flat timing of the whole agent
# Each level's netlist and parasitics come from its sign-off run, whose parasitics are named
# by their Liberty corners, and from the final stage of its layout until that run exists.
FLAT_CORNERS := slow fast
FLAT_MODE := func
FLAT_SPEF_NAME.slow := SS
FLAT_SPEF_NAME.fast := FF
FLAT_TOP_RUN ?= $(SIGNOFF_OUT)/dcoh_top
FLAT_SLICE_RUN ?= $(SIGNOFF_OUT)/dcoh_slice
flat_pick = if [ -e $(2)/layout/final.v ]; then \
    $(3)_netlist=$(2)/layout/final.v; $(3)_spef=$(2)/parasitics/$(FLAT_SPEF_NAME.$(4)).spef; \
  else \
    $(3)_netlist=$(BUILD)/$(1)/final.v; $(3)_spef=$(BUILD)/$(1)/final.spef; \
  fi
flat_env = FLAT_CORNER=$(1) FLAT_MODE=$(FLAT_MODE) FLAT_REPORTS=$(CHECKS_OUT)/flat_timing \
  FLAT_LIBS="$(corner_libs.$(1)) $(all_macro_libs)" FLAT_TOP=dcoh_top FLAT_SDC=constraints/dcoh_top.sdc \
  FLAT_NETLIST=$$top_netlist FLAT_SPEF=$$top_spef FLAT_BLOCKS="dcoh_slice=$$slice_netlist=$$slice_spef"

check-flat-timing:
	@mkdir -p $(CHECKS_OUT)/flat_timing
	@status=0; \
	$(foreach corner,$(FLAT_CORNERS),$(call flat_pick,dcoh_top,$(FLAT_TOP_RUN),top,$(corner)); \
	  $(call flat_pick,dcoh_slice,$(FLAT_SLICE_RUN),slice,$(corner)); \
	  { $(call layout_check,$(call flat_env,$(corner)),scripts/flat_timing.tcl,$(CHECKS_OUT)/flat_timing/$(corner).log); } \
	  || status=1;) \
	exit $$status

check-flat-timing-bad:
	@mkdir -p $(CHECKS_OUT)/bad/flat_timing
	@$(call expect_failure,flat-timing,FLAT_CORNER=slow FLAT_MODE=func FLAT_REPORTS=$(CHECKS_OUT)/bad/flat_timing \
	  FLAT_LIBS="$(SLOW_LIBS)" FLAT_TOP=long_top FLAT_SDC=tests/cases/flat_timing_long_path/top.sdc \
	  FLAT_NETLIST=tests/cases/flat_timing_long_path/top.v FLAT_SPEF=tests/cases/flat_timing_long_path/top.spef \
	  FLAT_BLOCKS="leaf_block=tests/cases/flat_timing_long_path/block.v=tests/cases/flat_timing_long_path/block.spef" \
	  timeout $(CHECK_TIMEOUT) $(LAYOUT_RUN) scripts/flat_timing.tcl,setup)

# flat static IR drop
# The sign-off runs give the drop of each level at peak power, in the typical corner at 0.7 V.
FLAT_IR_SUPPLY := 0.7
FLAT_IR_LIMIT := 2.4
FLAT_IR_SCALE := 1.25
FLAT_IR_SCALED_LIMIT := 3
flat_ir = python3 scripts/flat_ir.py --top-ir $(1) --block-ir $(2) --block-instances 'g_slice\[\d\]\.u_slice' \
  --copies 4 --supply $(FLAT_IR_SUPPLY) --limit $(FLAT_IR_LIMIT) --scale $(FLAT_IR_SCALE) \
  --scaled-limit $(FLAT_IR_SCALED_LIMIT)

check-flat-ir:
	@mkdir -p $(CHECKS_OUT)
	@$(call flat_ir,$(FLAT_TOP_RUN)/ir,$(FLAT_SLICE_RUN)/ir) | tee $(CHECKS_OUT)/flat_ir.log

check-flat-ir-bad:
	@$(call expect_failure,flat-ir,$(call flat_ir,tests/cases/flat_ir_over/top,tests/cases/flat_ir_over/slice),flat ir VDD)

# bump feed points in the top's sign-off configuration, against its grid stage
check-power-sources:
	@python3 scripts/power_sources.py --check --sources $(BUILD)/dcoh_top/power_sources.toml \
	  --config signoff/dcoh_top.toml

check-power-sources-bad:
	@$(call expect_failure,power-sources,python3 scripts/power_sources.py --check \
	  --sources tests/cases/power_sources_grid.toml --config tests/cases/power_sources_stale.toml,power sources)

# supply straps of the routed levels, against the planned grid
# The tables come from the special nets of each level's final DEF. GRID_LAYOUTS points at
# another build's layouts, and GRID_SOURCE names them in the tables.
GRID_LAYOUTS ?= $(BUILD)
GRID_OUT ?= $(BUILD)/grid
GRID_PLAN := doc/power_grid.rst
GRID_SOURCE ?=
grid_straps = python3 scripts/grid_straps.py --level dcoh_slice $(1)/dcoh_slice/final.def \
  --level dcoh_top $(1)/dcoh_top/final.def --join dcoh_top dcoh_slice M6
grid_cases = tests/cases/grid_straps

.PHONY: grid-tables
grid-tables:
	@$(call grid_straps,$(GRID_LAYOUTS)) --out $(GRID_OUT) $(if $(GRID_SOURCE),--source '$(GRID_SOURCE)')

check-grid-plan:
	@mkdir -p $(CHECKS_OUT)
	@$(call grid_straps,$(GRID_LAYOUTS)) --plan $(GRID_PLAN) | tee $(CHECKS_OUT)/grid_plan.log

check-grid-plan-bad:
	@$(call expect_failure,grid-plan,python3 scripts/grid_straps.py --level block $(grid_cases)/block.def \
	  --level top $(grid_cases)/top.def --join top block M6 --plan $(grid_cases)/plan_wrong_pitch.rst,grid plan block VSS M6)
	@$(call expect_failure,grid-plan-joins,python3 scripts/grid_straps.py --level block $(grid_cases)/block.def \
	  --level top $(grid_cases)/top_unmirrored.def --join top block M6 --plan $(grid_cases)/plan.rst,grid joins)

# pictures of the static IR drop at peak power, from the sign-off runs
# The colour bar ends at each level's share of the drop, and the agent's at the flat limit.
# The agent's picture places each slice's own map as the top places the slice, mirrored in
# the north row, and adds the top's drop at that slice.
IR_MAP_FULL_SCALE.dcoh_slice := 0.6
IR_MAP_FULL_SCALE.dcoh_top := 1.8
IR_MAP_SCALE.dcoh_slice := 0.8
IR_MAP_SCALE.dcoh_top := 1.5
IR_MAP_SCALE.agent := 1.0
IR_MAP_RUN.dcoh_slice = $(FLAT_SLICE_RUN)
IR_MAP_RUN.dcoh_top = $(FLAT_TOP_RUN)
.PHONY: ir-maps
ir-maps:
	@mkdir -p $(CHECKS_OUT)
	@$(foreach level,$(LEVELS),python3 scripts/ir_map.py --ir $(IR_MAP_RUN.$(level))/ir --supply $(FLAT_IR_SUPPLY) \
	  --full-scale $(IR_MAP_FULL_SCALE.$(level)) --scale $(IR_MAP_SCALE.$(level)) \
	  --out $(CHECKS_OUT)/$(level)_ir.png;)
	@python3 scripts/agent_ir_map.py --top-run $(FLAT_TOP_RUN) --block-run $(FLAT_SLICE_RUN) --block-master dcoh_slice \
	  --block-instances 'g_slice\[\d\]\.u_slice' --copies 4 --supply $(FLAT_IR_SUPPLY) --full-scale $(FLAT_IR_LIMIT) \
	  --scale $(IR_MAP_SCALE.agent) --out $(CHECKS_OUT)/dcoh_agent_ir.png

# cells of each unit at synthesis
# A second synthesis keeps the modules, and its total must match the flat netlist's.
UNIT_MACROS.dcoh_slice := $(MACROS_dcoh_slice)
UNIT_MACROS.dcoh_top := $(MACROS_dcoh_top) $(BLACKBOXES_dcoh_top)
UNIT_TOLERANCE := 2

.PHONY: unit-cells unit-cells-bad
unit-cells: $(foreach level,$(LEVELS),$(BUILD)/$(level)/units/netlist.v $(BUILD)/$(level)/synth.v)
	@mkdir -p $(CHECKS_OUT)
	@rm -f $(CHECKS_OUT)/unit_cells.log
	@status=0; \
	$(foreach level,$(LEVELS),python3 scripts/unit_cells.py --level $(level) \
	  --netlist $(BUILD)/$(level)/units/netlist.v --flat $(BUILD)/$(level)/synth.v \
	  --units scripts/units/$(level).txt --macros $(UNIT_MACROS.$(level)) --tolerance $(UNIT_TOLERANCE) \
	  --table $(CHECKS_OUT)/$(level)_units.rst | tee -a $(CHECKS_OUT)/unit_cells.log || status=1;) \
	exit $$status

unit-cells-bad:
	@$(call expect_failure,unit-cells,python3 scripts/unit_cells.py --level lost_cells \
	  --netlist tests/cases/unit_cells_lost/kept.v --flat tests/cases/unit_cells_lost/flat.v \
	  --units tests/cases/unit_cells_lost/units.txt --tolerance $(UNIT_TOLERANCE),lost_cells: the kept hierarchy)

# cells added by layout, by class
# Each added cell is classed by its name, from the flow's scripts or the layout tool
# (tools/tools.mk), and its wires must bear the class out. GROWTH_LAYOUT names another build
# folder, such as a release's.
GROWTH_LAYOUT ?= $(BUILD)
GROWTH_FLOW_NAMES := clock:*_clock_buffer clock:*_branch_buffer_* clock:*_clock_pad* clock:csr_clk_pad* \
  scan_enable:scan_enable_tree_* lockup:scan_lockup_* port:scan_out_buffer_* port:*_buffer*
GROWTH_PORT_GROUPS := acc_* h2d_* d2h_* mc_* axil_*,csr_*
growth_env = GROWTH_LEVEL=$(1) GROWTH_CLOCKS="$(2)" GROWTH_PHYSICAL="$(PHYSICAL_CELLS)" \
  GROWTH_NAMES="$(GROWTH_FLOW_NAMES) $(LAYOUT_ADDED_NAMES)" GROWTH_SCAN_ENABLE=scan_en \
  GROWTH_BLOCK_SCAN_INPUTS='scan_in*' GROWTH_PORT_GROUPS='$(GROWTH_PORT_GROUPS)'

check-growth:
	@status=0; \
	$(foreach level,$(LEVELS),mkdir -p $(CHECKS_OUT)/$(level); \
	  { $(call layout_check,$(call growth_env,$(level),$(CLOCKS_$(level))) \
	    GROWTH_DB=$(GROWTH_LAYOUT)/$(level)/final.odb GROWTH_SYNTH=$(GROWTH_LAYOUT)/$(level)/synth.v \
	    GROWTH_REPORT=$(CHECKS_OUT)/$(level)/growth.rpt GROWTH_CELLS=$(CHECKS_OUT)/$(level)/growth_cells.tsv,scripts/growth.tcl,$(CHECKS_OUT)/$(level)/growth.log); } \
	  && cat $(CHECKS_OUT)/$(level)/growth.rpt || status=1;) \
	exit $$status

check-growth-bad:
	@$(call expect_failure,growth,$(call growth_env,stray_cell,clk) GROWTH_DB=tests/cases/growth_stray_cell.def \
	  GROWTH_LEFS="$(TECH_LEF) $(CELL_LEFS)" GROWTH_SYNTH=tests/cases/growth_stray_cell.v \
	  GROWTH_REPORT=$(CHECKS_OUT)/bad/growth.rpt timeout $(CHECK_TIMEOUT) $(LAYOUT_RUN) scripts/growth.tcl,cells of no class)
	@$(call expect_failure,growth-latch,$(call growth_env,stray_latch,clk) GROWTH_DB=tests/cases/growth_stray_latch.def \
	  GROWTH_LEFS="$(TECH_LEF) $(CELL_LEFS)" GROWTH_SYNTH=tests/cases/growth_stray_latch.v \
	  GROWTH_REPORT=$(CHECKS_OUT)/bad/growth_latch.rpt timeout $(CHECK_TIMEOUT) \
	  $(LAYOUT_RUN) scripts/growth.tcl,disagree with their name: 1 scan_lockup_x)

# growth targets of the agent, four slices and the top
# Release 1.0 has 13,089 scan-path hold buffers, 1,990 behind the top's input ports (2,191
# functional ones that end at register pins) and 158,180 routed cells, so its layouts miss
# all three.
# Chains reordered in the built tree link registers on nearby leaves, which fail hold rarely (r21).
GROWTH_SCAN_HOLD_MAX := 1000
# Hold buffers behind the top's input ports: about half of release 1.0's 2,191 (record r21).
GROWTH_INPUT_HOLD_MAX := 1100
# Routed cells: release 1.0's 158,180 less the two savings above, with 1,500 to spare.
GROWTH_ROUTED_MAX := 146500
growth_targets = python3 scripts/growth_targets.py --block dcoh_slice $(1) --copies 4 --top dcoh_top $(2) \
  --scan-hold-max $(GROWTH_SCAN_HOLD_MAX) --input-hold-max $(GROWTH_INPUT_HOLD_MAX) --routed-max $(GROWTH_ROUTED_MAX)
target_cases = tests/cases/growth_targets

# A target that stays missed has a row in signoff/pending (agent:growth-targets:ITEM), which
# keeps it open and printed; a row under a met target fails.
check-growth-targets: check-growth
	@$(call growth_targets,$(CHECKS_OUT)/dcoh_slice/growth.rpt,$(CHECKS_OUT)/dcoh_top/growth.rpt) \
	  --pending signoff/pending | tee $(CHECKS_OUT)/growth_targets.log

check-growth-targets-bad:
	@$(call expect_failure,growth-targets,$(call growth_targets,$(target_cases)/slice.rpt,$(target_cases)/top.rpt),\
	hold buffers behind dcoh_top)
	@$(call expect_failure,growth-targets-pending,$(call growth_targets,$(target_cases)/slice.rpt,$(target_cases)/top.rpt) \
	  --pending $(target_cases)/pending_met,routed cells in the agent: .*must be removed)
