# Margarite-DCOH build
# The tools are bound in tools/tools.mk, the layout stages come from flow/stages.mk.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := ci
.SECONDARY:
.PHONY: FORCE
FORCE:

THREADS ?= 4
BUILD ?= $(CURDIR)/build
LEVELS := dcoh_slice dcoh_top

# kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR := $(PLATFORM_DIR)/lef

# Flavours in use. The first one gives the flops.
VT_LIST ?= RVT LVT SLVT
vt_tag = $(patsubst %VT,%,$(1))
kit_libs = $(foreach vt,$(VT_LIST), \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)
SLOW_LIBS := $(call kit_libs,SS)
TYPICAL_LIBS := $(call kit_libs,TT)
FAST_LIBS := $(call kit_libs,FF)
TECH_LEF := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_LIST),$(KIT_LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

# Cells barred everywhere: the platform's small and scan cells, and DFFHQx4, which has no
# scan twin. Synthesis also leaves the flops of the other flavours alone and keeps the
# clock gates that the RTL places.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
OTHER_FLOPS := $(foreach vt,$(wordlist 2,$(words $(VT_LIST)),$(VT_LIST)), \
  DFF*_ASAP7_75t_$(call vt_tag,$(vt)) DHL*_ASAP7_75t_$(call vt_tag,$(vt)) DLL*_ASAP7_75t_$(call vt_tag,$(vt)))
SYNTH_DONT_USE := $(filter-out ICG*,$(DONT_USE_CELLS)) $(OTHER_FLOPS)
SLVT_LIMIT := 32

# Cells with no function: taps, fill and decaps
PHYSICAL_CELLS := TAPCELL_ASAP7_75t_* FILLER*_ASAP7_75t_* DECAP*_ASAP7_75t_*

# macros
MACROS_dcoh_slice := fakeram_256x64 fakeregfile_128x64
MACROS_dcoh_top := fakeram7_64x256
MACRO_LIBS_dcoh_slice := $(foreach macro,$(MACROS_dcoh_slice),$(KIT_LIB_DIR)/$(macro).lib)
MACRO_LIBS_dcoh_top := $(foreach macro,$(MACROS_dcoh_top),$(KIT_LIB_DIR)/$(macro).lib)
MACRO_LEFS_dcoh_slice := $(foreach macro,$(MACROS_dcoh_slice),$(KIT_LEF_DIR)/$(macro).lef)
MACRO_LEFS_dcoh_top := $(foreach macro,$(MACROS_dcoh_top),$(KIT_LEF_DIR)/$(macro).lef)

# RTL
# Packages go first, since the sources are read as one compilation unit.
rtl_files = $(wildcard $(addsuffix /*_pkg.sv,$(1))) \
  $(filter-out %_pkg.sv,$(wildcard $(addsuffix /*.sv,$(1))))
RTL_FILES_dcoh_slice = $(call rtl_files,rtl/common rtl/test rtl/slice)
RTL_FILES_dcoh_top = $(call rtl_files,rtl/common rtl/test rtl/slice rtl/top)
PARAMETERS_dcoh_slice ?=
PARAMETERS_dcoh_top ?=
CLOCKS_dcoh_slice := clk wrck
CLOCKS_dcoh_top := clk csr_clk wrck

# The top is built around the hardened slice, which has no timing view in synthesis. Its
# outputs are then taken as valid at 40% of the period and its inputs as due at 60%, and
# layout times those paths by the slice's own views.
BLACKBOXES_dcoh_slice :=
BLACKBOXES_dcoh_top := dcoh_slice

export PLATFORM_DIR VT_LIST DONT_USE_CELLS SLVT_LIMIT

include tools/tools.mk
-include flow/stages.mk

# synthesis
.PHONY: synth $(addprefix synth-,$(LEVELS))
synth: $(addprefix synth-,$(LEVELS))
$(addprefix synth-,$(LEVELS)): synth-%: $(BUILD)/%/synth.v

# equivalence
.PHONY: equiv
equiv: equiv-dcoh_slice

# testbench and early sign-off
# A run that leaves checks out has SIGNOFF PARTIAL as its best verdict, so any other last line
# fails the target. Each run has its own folder, which the run empties first.
SIGNOFF_OUT := $(BUILD)/signoff
comma := ,
signoff_run = mkdir -p $(SIGNOFF_OUT); \
  signoff run -j $(THREADS) --out $(SIGNOFF_OUT)/$(2) $(1) | tee $(SIGNOFF_OUT)/$(2).log; \
  tail -n 1 $(SIGNOFF_OUT)/$(2).log | grep -q '^SIGNOFF PARTIAL' \
  || { echo "sign-off in $(SIGNOFF_OUT)/$(2): no SIGNOFF PARTIAL"; exit 1; }

.PHONY: bench design-dcoh_slice early-dcoh_slice early-dcoh_top
BENCH_CHECKS := lock,design,bench,coverage,mutants
bench:
	@$(call signoff_run,signoff/dcoh_top.toml --only $(BENCH_CHECKS),ci_top)

# The slice is tested where it stands, by the top's bench, so its own run checks the lock and
# its design file alone.
design-dcoh_slice:
	@$(call signoff_run,signoff/dcoh_slice.toml --only lock$(comma)design,ci_slice)

early-dcoh_slice: $(BUILD)/dcoh_slice/place.odb
	@$(call signoff_run,signoff/dcoh_slice.toml --early $(BUILD)/dcoh_slice/place.def,ci_slice.early)

early-dcoh_top: $(BUILD)/dcoh_top/synth.v
	@$(call signoff_run,signoff/dcoh_top.toml --early $<,ci_top.early)

# tools that CI takes from the machine image, since they cannot be installed
.PHONY: check-machine
check-machine:
	@for command in $(SYNTH_TOOL) $(LAYOUT_TOOL) $(EQUIV_TOOL) signoff verilator; do \
	  command -v $$command > /dev/null \
	  || { echo "$$command is missing: it comes with the machine image, and CI cannot install it"; exit 1; }; \
	done
	@[ -d $(PLATFORM_DIR) ] || { echo "the ASAP7 platform is missing at $(PLATFORM_DIR)"; exit 1; }

# CI
# Two lanes run side by side: the bench with its mutants, and the layout lane: the slice to
# placement with its checks and its early sign-off run, and the top to placement on the placed
# slice's views, with its early run and its floorplan check. A step is not run when the step
# it needs has failed.
CI_LANES := bench,design-dcoh_slice \
  synth-dcoh_slice,floorplan-dcoh_slice,pdn-dcoh_slice,place-dcoh_slice,check-place-dcoh_slice,check-floorplan-dcoh_slice,equiv-dcoh_slice,early-dcoh_slice,synth-dcoh_top,early-dcoh_top,place-dcoh_top,check-floorplan-dcoh_top
needs.floorplan-dcoh_slice := synth-dcoh_slice
needs.pdn-dcoh_slice := floorplan-dcoh_slice
needs.place-dcoh_slice := pdn-dcoh_slice
needs.check-place-dcoh_slice := place-dcoh_slice
needs.check-floorplan-dcoh_slice := place-dcoh_slice
needs.equiv-dcoh_slice := place-dcoh_slice
needs.early-dcoh_slice := place-dcoh_slice
needs.early-dcoh_top := synth-dcoh_top
needs.place-dcoh_top := synth-dcoh_top
needs.check-floorplan-dcoh_top := place-dcoh_top
ci_entry = $(subst $(space),$(comma),$(foreach step,$(subst $(comma),$(space),$(1)),$(step):$(needs.$(step))))
space := $(subst ,, )

.PHONY: ci
ci:
	@scripts/ci.sh $(BUILD)/ci $(THREADS) $(foreach lane,$(CI_LANES),$(call ci_entry,$(lane)))

# protocol models
.PHONY: model
model:
	$(MAKE) -C murphi

# sign-off of every level from a clean build
# Each level is built to GDS and judged whole, the slice first, since the top reads its views
# and its own run. The project's checks then read both runs. A level that fails leaves the
# other steps running, and the target fails at the end. SIGNOFF_FLAGS=--record writes the
# runs' figures to runs/signoff.csv, after a change that moves them.
.PHONY: signoff $(addprefix signoff-,$(LEVELS)) power-sources
signoff_level = mkdir -p $(SIGNOFF_OUT); \
  signoff run -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(1) signoff/$(1).toml | tee $(SIGNOFF_OUT)/$(1).log; \
  tail -n 1 $(SIGNOFF_OUT)/$(1).log | grep -qE '^SIGNOFF (PASS|OPEN)'

signoff:
	@status=0; \
	for step in signoff-dcoh_slice signoff-dcoh_top checks; do \
	  $(MAKE) --no-print-directory $$step || { echo "$$step failed"; status=1; }; \
	done; \
	exit $$status

signoff-dcoh_slice: gds-dcoh_slice
	@$(call signoff_level,dcoh_slice)

signoff-dcoh_top: gds-dcoh_top
	@python3 scripts/power_sources.py --check --sources $(BUILD)/dcoh_top/power_sources.toml \
	  --config signoff/dcoh_top.toml
	@$(call signoff_level,dcoh_top)

# The top's bump feed points follow its grid stage into the sign-off configuration.
power-sources: pdn-dcoh_top
	python3 scripts/power_sources.py --sources $(BUILD)/dcoh_top/power_sources.toml --config signoff/dcoh_top.toml

# hand-off views for chip integration
# The layouts come from the same stages as make signoff. Netlists, parasitics, constraints and
# gate-level logs come from each level's passing sign-off run, which make signoff must have
# left, and the grid tables, IR maps and scan chain orders from HANDOFF_TARGETS. A run that
# ended in SIGNOFF OPEN is refused unless HANDOFF_ACCEPT_OPEN=1, and the summary then names
# its failed checks.
# HANDOFF_PENDING is a test aid: the targets it names are not made and their files are left
# out, and the summary marks the hand-off incomplete.
HANDOFF_OUT := $(BUILD)/handoff
HANDOFF_TARGETS ?= grid-tables ir-maps check-chains
HANDOFF_PENDING ?=
HANDOFF_ACCEPT_OPEN ?=
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
handoff_run = $(HANDOFF_PYTHON) scripts/handoff.py --build $(1) --out $(1)/handoff \
  $(if $(HANDOFF_ACCEPT_OPEN),--accept-open) --pending $(HANDOFF_PENDING)

.PHONY: handoff handoff-bad
handoff: gds-dcoh_slice abstract-dcoh_slice gds-dcoh_top
	@rm -rf $(HANDOFF_OUT)
	@$(call handoff_run,$(BUILD)) --runs-only
	@for target in $(filter-out $(HANDOFF_PENDING),$(HANDOFF_TARGETS)); do \
	  $(MAKE) --no-print-directory $$target || { echo "FAIL handoff: make $$target failed"; exit 1; }; \
	done
	@$(call handoff_run,$(BUILD))

# A failed run, a run older than its inputs and a missing run must each stop the hand-off
# before it writes anything.
HANDOFF_BAD := $(BUILD)/handoff_bad
handoff_case = rm -rf $(HANDOFF_BAD); mkdir -p $(HANDOFF_BAD)/signoff $(CHECKS_OUT)/bad; \
  cp -r tests/cases/$(1)/. $(HANDOFF_BAD)/signoff/; \
  result=0; $(call handoff_run,$(HANDOFF_BAD)) > $(CHECKS_OUT)/bad/$(1).log 2>&1 || result=$$?; \
  cat $(CHECKS_OUT)/bad/$(1).log; \
  if [ $$result -ne 0 ] && grep -q '^FAIL handoff $(2)' $(CHECKS_OUT)/bad/$(1).log \
    && grep -q '^FAIL handoff dcoh_top: no sign-off report' $(CHECKS_OUT)/bad/$(1).log \
    && [ ! -e $(HANDOFF_BAD)/handoff ]; then \
    echo "handoff fails on $(1), as it must"; \
  else \
    echo "handoff does not fail on $(1) (exit $$result), log in $(CHECKS_OUT)/bad/$(1).log"; exit 1; \
  fi

handoff-bad:
	@$(call handoff_case,handoff_failed_run,dcoh_slice: .*ended in SIGNOFF FAIL)
	@$(call handoff_case,handoff_stale_run,dcoh_slice: .*judged other files)
	@rm -rf $(HANDOFF_BAD)

.PHONY: clean
clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))
include scripts/checks.mk
checks-bad: handoff-bad
