# Trial layout of a faster core grade (run r22), included by the Makefile
# with GRADE_MHZ set, before flow/layout.mk
#
# Release 1.1's patched sources are synthesized again under the grade's own
# functional constraints, with SLVT free, and laid out through the clock tree
# and global routing in release 1.2's outline and floorplan (RELEASE=compact)
# or in release 1.1's (RELEASE=1.1). Only the core period differs from the
# release; nothing of releases 1.0 to 1.2 is read from or written to these
# folders.

GRADE_SDC := constraints/$(TOP)_func_$(GRADE_MHZ).sdc
GRADE_NETLIST := $(BUILD)/grade/$(GRADE_MHZ)/synth/$(TOP).v
ifeq ($(wildcard $(GRADE_SDC)),)
$(error the grade of $(GRADE_MHZ) MHz has no constraints file $(GRADE_SDC))
endif

ifeq ($(RELEASE),compact)
LAYOUT_DIR := $(BUILD)/grade/$(GRADE_MHZ)/layout
LAYOUT_SETTINGS_FILES := flow/layout.mk flow/compact.mk flow/grade.mk
else ifeq ($(RELEASE),1.1)
LAYOUT_DIR := $(BUILD)/grade/$(GRADE_MHZ)/layout_1_1
LAYOUT_SETTINGS_FILES := flow/layout.mk flow/grade.mk
else
$(error a grade trial takes the floorplan of release 1.1 or of the compact release 1.2, not $(RELEASE))
endif
LAYOUT_NETLIST := $(GRADE_NETLIST)
LAYOUT_SDC := $(GRADE_SDC)

# SLVT
# Synthesis maps to all three thresholds, and placement repair may take SLVT
# as the clock tree and the later repairs do. The instance share is read at
# global routing against the specification's 32%.
GRADE_SYNTH_VT := L R SL
PLACE_DONT_USE = $(DONT_USE)

# Synthesis of the patched sources under the grade's constraints
ifneq ($(NETLIST),$(GRADE_NETLIST))
$(GRADE_NETLIST): $(BUILD)/eco/src/applied FORCE
	$(MAKE) --no-print-directory DESIGN_JSON=$(ECO_DESIGN) SYNTH_DIR=$(dir $@) NETLIST=$@ \
	  FUNC_SDC=$(GRADE_SDC) SYNTH_VT="$(GRADE_SYNTH_VT)" $@
endif

grade-synth: $(GRADE_NETLIST)

# Global routing and repair from the clock tree, with the figures of the
# trial: slack by clock and corner, the clk endpoints within the window of
# slack by unit and kind, insertion, skew, SLVT share, cell area and placed
# density
TRIAL_SLACK_WINDOW := 50

$(LAYOUT_DIR)/trial.sha: FORCE $(LAYOUT_DIR)/cts.odb
	$(call stamp,flow/grade_trial.tcl flow/figures.tcl $(LAYOUT_DIR)/cts.odb $(LAYOUT_SDC) $(SDC_FILES) $(FAST_VIEWS),$(call settings_of,$(ROUTE_SETTINGS) TRIAL_SLACK_WINDOW))

$(LAYOUT_DIR)/trial.odb $(LAYOUT_DIR)/trial.def $(LAYOUT_DIR)/trial_endpoints.tsv &: $(LAYOUT_DIR)/trial.sha
	@echo "layout: grade trial, log in $(LAYOUT_DIR)/grade_trial.log"
	@TRIAL_SLACK_WINDOW=$(TRIAL_SLACK_WINDOW) $(LAYOUT_ENV) $(PNR) flow/grade_trial.tcl > $(LAYOUT_DIR)/grade_trial.log 2>&1 \
	  || { tail -40 $(LAYOUT_DIR)/grade_trial.log; exit 1; }
	@grep '^trial:' $(LAYOUT_DIR)/grade_trial.log

# Pictures: placed cells with the critical endpoints marked, and the
# congestion at global routing
GRADE_TITLE = $(GRADE_MHZ) MHz trial, $(LAYOUT_DIR), commit $(shell git describe --always --dirty 2>/dev/null)

$(LAYOUT_DIR)/trial_cells.png: $(LAYOUT_DIR)/trial.def flow/grade_picture.tcl
	$(if $(OPENROAD_GUI),,$(error tools/tools.mk names no OPENROAD_GUI to draw the trial picture))
	@echo "layout: picture $@"
	@LAYOUT_PICTURE=$@ QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) $(OPENROAD_GUI) flow/grade_picture.tcl \
	  > $(LAYOUT_DIR)/trial_cells.log 2>&1 || { tail -20 $(LAYOUT_DIR)/trial_cells.log; exit 1; }
	@grep '^picture:' $(LAYOUT_DIR)/trial_cells.log

$(LAYOUT_DIR)/trial_congestion.png: $(LAYOUT_DIR)/trial.def flow/congestion_map.py
	python3 flow/congestion_map.py --def $(LAYOUT_DIR)/trial.def $(addprefix --lef ,$(MACRO_LEFS)) \
	  --congestion $(LAYOUT_DIR)/trial_congestion.rpt --title "Congestion at global routing, $(GRADE_TITLE)" --out $@

grade-trial: $(LAYOUT_DIR)/trial.odb $(LAYOUT_DIR)/trial_cells.png $(LAYOUT_DIR)/trial_congestion.png

.PHONY: grade-synth grade-trial
