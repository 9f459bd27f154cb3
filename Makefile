# fbcd: platform, synthesis, layout, bench and sign-off

THREADS := 8
TOP := fbcd
BUILD := build
FLOW_HOME ?= /opt/orfs/flow
KIT := $(FLOW_HOME)/platforms/asap7

# Release 1.1 is built from its own design file, which names the patched
# copy of the sources (flow/functional_eco.mk).
DESIGN_JSON ?= design.json
read_design = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print($(1))')

RTL_FILES := $(call read_design," ".join(d["files"]))
BENCH_TOP := $(call read_design,d["bench"]["top"])
BENCH_FILES := $(call read_design," ".join(d["bench"]["files"]))
BENCH_INC := $(call read_design," ".join(d["bench"]["inc"]))
CORE_PERIOD_NS := $(call read_design,d["clocks"][0]["period_ns"])
MODEL_FILES := $(sort $(wildcard models/cells/*.sv models/macros/*.sv))

FUNC_SDC := constraints/$(TOP)_func.sdc
SHIFT_SDC := constraints/$(TOP)_shift.sdc
# Synthesis and the layout read the implementation's own tightening after
# the functional mode's constraints. Sign-off and the views read the modes'.
IMPLEMENTATION_SDC := constraints/$(TOP)_implementation.sdc
SDC_FILES := $(FUNC_SDC) $(SHIFT_SDC) constraints/$(TOP)_common.sdc $(IMPLEMENTATION_SDC) /opt/signoff/sdc.tcl

PLATFORM_DIR := $(BUILD)/platform
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_m7.lef
SET_RC_TCL := $(PLATFORM_DIR)/setRC.tcl
NETLIST := $(BUILD)/synth/$(TOP).v

# Synthesis settings
# SLVT may join only while its share stays under 32% of the instances.
SYNTH_VT := L R
SYNTH_PARAMETERS :=

all: synth

# A stamp holds the hashes of a stage's inputs and is rewritten only when they
# change, so a stage reruns on new content and never on a new date alone.
# Usage in a recipe: $(call stamp,FILES,WORDS)
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1) && echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

.DELETE_ON_ERROR:

include tools/tools.mk

# Reduced metal stack
KIT_INPUTS := $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/setRC.tcl $(KIT)/openRoad/make_tracks.tcl \
              $(KIT)/KLayout/asap7.lyt $(KIT)/KLayout/asap7.lyp

$(PLATFORM_DIR)/inputs.sha: FORCE
	$(call stamp,flow/derive_layers.tcl $(KIT_INPUTS),$(KIT))

$(TECH_LEF) $(SET_RC_TCL) &: $(PLATFORM_DIR)/inputs.sha
	tclsh flow/derive_layers.tcl $(KIT) $(PLATFORM_DIR)

platform: $(TECH_LEF)

# Release that make signoff builds and signs off: 1.1 is the functional ECO
# on release 1.0's routed database (flow/functional_eco.mk), and 1.0 the
# routed database alone.
RELEASE ?= 1.1
ifeq ($(RELEASE),1.0)
SIGNOFF_CONFIG := signoff/$(TOP).toml
FINAL_DIR = $(BUILD)/layout
FINAL_DESIGN := design.json
else ifeq ($(RELEASE),1.1)
SIGNOFF_CONFIG := signoff/$(TOP)_1_1.toml
FINAL_DIR = $(BUILD)/eco/layout
FINAL_DESIGN := eco/design.json
else ifeq ($(RELEASE),compact)
SIGNOFF_CONFIG := signoff/$(TOP)_compact.toml
FINAL_DIR = $(LAYOUT_DIR)
FINAL_DESIGN := eco/design.json
include flow/compact.mk
else ifeq ($(RELEASE),1000)
# Release 1.3, the 1,000 MHz core grade of release 1.2 (flow/fbcd_1000.mk):
# its own netlist and core period in 1.2's layout settings, with the layout,
# views, views check and loop folders under build/fbcd_1000
SIGNOFF_CONFIG := signoff/$(TOP)_1000.toml
FINAL_DIR = $(LAYOUT_DIR)
FINAL_DESIGN := eco/design_1000.json
COMPACT_DIR := $(BUILD)/fbcd_1000
include flow/compact.mk
RELEASE_NETLIST := $(COMPACT_DIR)/synth/$(TOP).v
LAYOUT_NETLIST := $(RELEASE_NETLIST)
FUNC_SDC := constraints/$(TOP)_func_1000.sdc
SDC_FILES := $(FUNC_SDC) $(filter-out constraints/$(TOP)_func.sdc,$(SDC_FILES))
PIN_MAP := $(LAYOUT_DIR)/pin_map.png
EARLY_CONFIG := $(SIGNOFF_CONFIG)
# The outline is 1.2's, sized at 65% for 1.2's netlist, and the grade's
# netlist may start above that up to this ceiling.
UTILIZATION_CEILING := 68.5
else ifeq ($(RELEASE),1.4)
# Release 1.4, the grade with whole rounds, payload reads first, 24 extents
# and spare cells (flow/fbcd_1_4.mk): release 1.3's settings in a folder of
# its own
SIGNOFF_CONFIG := signoff/$(TOP)_1_4.toml
FINAL_DIR = $(LAYOUT_DIR)
FINAL_DESIGN := eco/design_1_4.json
COMPACT_DIR := $(BUILD)/fbcd_1_4
include flow/compact.mk
RELEASE_NETLIST := $(COMPACT_DIR)/synth/$(TOP).v
LAYOUT_NETLIST := $(RELEASE_NETLIST)
FUNC_SDC := constraints/$(TOP)_func_1000.sdc
SDC_FILES := $(FUNC_SDC) $(filter-out constraints/$(TOP)_func.sdc,$(SDC_FILES))
PIN_MAP := $(LAYOUT_DIR)/pin_map.png
EARLY_CONFIG := $(SIGNOFF_CONFIG)
UTILIZATION_CEILING := 68.5
# Spare cells, added after global placement (doc/spec.rst, spare cells)
SPARE_SCRIPT := flow/spares.tcl
SPARE_GROUP := NAND2x1_ASAP7_75t_L:2 NOR2x1_ASAP7_75t_L:2 AO21x1_ASAP7_75t_L:1 AO22x1_ASAP7_75t_L:2 \
               XOR2x1_ASAP7_75t_L:1 INVx1_ASAP7_75t_L:3 BUFx2_ASAP7_75t_L:1 SDFHx1_ASAP7_75t_R:1 \
               TIEHIx1_ASAP7_75t_L:1 TIELOx1_ASAP7_75t_L:1
SPARE_DISTANCE := 25
SPARE_UNITS := gen_lane* u_dispatch.* u_fetch.* u_req.* u_hdr.* u_tbuf.*
SPARE_UNIT_AREA := 300
else ifeq ($(RELEASE),1.7)
# Release 1.7, a new layout of the 1,000 MHz grade from release 1.6's RTL
# with its own fixes (flow/fbcd_1_7.mk), laid out as release 1.4 is
SIGNOFF_CONFIG := signoff/$(TOP)_1_7.toml
FINAL_DIR = $(LAYOUT_DIR)
FINAL_DESIGN := eco/design_1_7.json
COMPACT_DIR := $(BUILD)/fbcd_1_7
include flow/compact.mk
RELEASE_NETLIST := $(COMPACT_DIR)/synth/$(TOP).v
LAYOUT_NETLIST := $(RELEASE_NETLIST)
FUNC_SDC := constraints/$(TOP)_func_1000.sdc
SDC_FILES := $(FUNC_SDC) $(filter-out constraints/$(TOP)_func.sdc,$(SDC_FILES))
PIN_MAP := $(LAYOUT_DIR)/pin_map.png
EARLY_CONFIG := $(SIGNOFF_CONFIG)
UTILIZATION_CEILING := 68.5
# Spare cells, with release 1.4's group, pitch and units
SPARE_SCRIPT := flow/spares.tcl
SPARE_GROUP := NAND2x1_ASAP7_75t_L:2 NOR2x1_ASAP7_75t_L:2 AO21x1_ASAP7_75t_L:1 AO22x1_ASAP7_75t_L:2 \
               XOR2x1_ASAP7_75t_L:1 INVx1_ASAP7_75t_L:3 BUFx2_ASAP7_75t_L:1 SDFHx1_ASAP7_75t_R:1 \
               TIEHIx1_ASAP7_75t_L:1 TIELOx1_ASAP7_75t_L:1
SPARE_DISTANCE := 25
SPARE_UNITS := gen_lane* u_dispatch.* u_fetch.* u_req.* u_hdr.* u_tbuf.*
SPARE_UNIT_AREA := 300
else
$(error RELEASE is 1.0, 1.1, compact, 1000, 1.4 or 1.7, not $(RELEASE))
endif
SIGNOFF_NAME := $(basename $(notdir $(SIGNOFF_CONFIG)))

# Trial of a faster core grade on the compact floorplan (flow/grade.mk)
GRADE_MHZ ?=
ifneq ($(GRADE_MHZ),)
include flow/grade.mk
endif
FINAL_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FINAL_DESIGN)"))["files"]))')

# Layout stages
-include flow/layout.mk

ifeq ($(wildcard flow/layout.mk),)
layout:
	@echo "layout: flow/layout.mk is missing, so there are no layout stages" >&2
	@exit 1
endif

include flow/functional_eco.mk
include flow/fbcd_1000.mk
include flow/fbcd_1_4.mk
include flow/fbcd_1_7.mk

# Synthesis of the release: release 1.0's netlist, or the grade's own
RELEASE_NETLIST ?= $(NETLIST)
synth: $(RELEASE_NETLIST)

-include tools/equiv.mk
include tools/checks.mk
include tests/lanes.mk

# Checks
lint: lint-rules
	verilator --lint-only --top-module $(TOP) $(MODEL_FILES) $(RTL_FILES)

bench: $(BENCH_FILES)
	@mkdir -p $(BUILD)/bench
	@python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' \
	  > $(BUILD)/bench/runs.txt
	@passed=0; failed=0; run=0; \
	while IFS= read -r words; do \
	  run=$$((run + 1)); log=$(BUILD)/bench/run$$run.log; \
	  if $(SIM) --top $(BENCH_TOP) --seed 1 $(addprefix -I,$(BENCH_INC)) $(MODEL_FILES) $(RTL_FILES) \
	       $(BENCH_FILES) $$words +period_ns=$(CORE_PERIOD_NS) > $$log 2>&1 \
	     && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); echo "bench run $$run ($$words): passed"; \
	  else \
	    failed=$$((failed + 1)); echo "bench run $$run ($$words): FAILED, see $$log"; \
	  fi; \
	done < $(BUILD)/bench/runs.txt; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0 -a $$run -gt 0

# Reference model tests: the model, its cases and the bench's model package
model-test:
	SIM="$(SIM)" python3 -m pytest -q tests/model

# Everything CI runs: checks of the sources, the flow through placement,
# equivalence of the placed netlist and early sign-off on the placed design
ci:
	$(MAKE) lint
	$(MAKE) model-test
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage
	$(MAKE) eco-sources
	signoff run signoff/$(TOP)_1_1.toml --only lock,design,bench,mutants,coverage
	$(MAKE) place check-floorplan
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) RELEASE=compact place check-floorplan
	$(MAKE) RELEASE=compact early
	$(MAKE) grade-1000-sources
	signoff run signoff/$(TOP)_1000.toml --only lock,design,bench
	$(MAKE) release-1.4-sources
	signoff run signoff/$(TOP)_1_4.toml --only lock,design,bench
	$(MAKE) release-1.7-sources
	signoff run signoff/$(TOP)_1_7.toml --only lock,design,bench
	$(MAKE) lanes

# Sign-off
EARLY_INPUT ?= $(NETLIST)

EARLY_CONFIG ?= signoff/$(TOP).toml

early: $(EARLY_INPUT)
	signoff run $(EARLY_CONFIG) --early $(EARLY_INPUT)

# The own checks run after the command whatever its verdict, and either
# failing fails the target. The views are written after the command, from
# the SPEF that it timed at each corner, and are then timed at a parent
# level against the block.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, and
# --release holds the run to the release bars.
SIGNOFF_FLAGS ?=

signoff: $(LAYOUT_NETLIST) layout $(if $(filter 1.1,$(RELEASE)),functional-eco)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -D power_sources=$(LAYOUT_DIR)/power_sources.toml; status=$$?; \
	$(MAKE) --no-print-directory corner-spef || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory views-check || status=1; \
	$(MAKE) --no-print-directory loop-slack || status=1; \
	$(MAKE) --no-print-directory checks || status=1; exit $$status

# Release 1.0 alone, as it was signed off
signoff-1.0:
	$(MAKE) --no-print-directory RELEASE=1.0 signoff

# Release 1.2, the compact derivative of release 1.1 (flow/compact.mk)
signoff-compact:
	$(MAKE) --no-print-directory RELEASE=compact signoff

# Release 1.3, the 1,000 MHz core grade of release 1.2 (flow/fbcd_1000.mk)
signoff-1000:
	$(MAKE) --no-print-directory RELEASE=1000 signoff

# Release 1.4, the grade with whole rounds, 24 extents and spare cells
# (flow/fbcd_1_4.mk)
signoff-1.4:
	$(MAKE) --no-print-directory RELEASE=1.4 signoff

# Release 1.7, a new layout of the grade with release 1.6's RTL and its own
# fixes (flow/fbcd_1_7.mk)
signoff-1.7:
	$(MAKE) --no-print-directory RELEASE=1.7 signoff

# Own checks of the targets that the command does not measure
checks:
	@rm -rf $(CHECK_DIR)/results && mkdir -p $(CHECK_DIR)/results
	-@$(MAKE) --no-print-directory check-clock-tree
	-@python3 checks/utilization.py --def $(LAYOUT_DIR)/floorplan.def $(if $(UTILIZATION_CEILING),--ceiling $(UTILIZATION_CEILING),--target $(CORE_UTILIZATION)) \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)) --result $(CHECK_DIR)/results/utilization.txt
	-@python3 checks/slvt_share.py --config $(SIGNOFF_CONFIG) \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)) --result $(CHECK_DIR)/results/slvt_share.txt
	-@$(MAKE) --no-print-directory check-scan-shift
	-@$(MAKE) --no-print-directory check-xprop
	@echo
	@python3 checks/summary.py --results $(CHECK_DIR)/results clock_tree utilization slvt_share scan_shift xprop

clean:
	rm -rf $(BUILD)/platform $(BUILD)/synth $(BUILD)/bench $(BUILD)/model $(BUILD)/signoff

.PHONY: all FORCE platform synth layout lint bench model-test ci early signoff signoff-1.0 signoff-compact signoff-1000 signoff-1.4 signoff-1.7 checks clean
