# Release 1.3, the 1,000 MHz core grade: release 1.1's patched sources with
# the grade's own RTL patch applied on top, in a copy of their own, included
# by the Makefile. Releases 1.0 to 1.2 never read this copy.

GRADE_1000_DIR := $(BUILD)/fbcd_1000
GRADE_1000_SOURCES := $(GRADE_1000_DIR)/src
GRADE_1000_PATCH := eco/rtl_1000.patch

$(GRADE_1000_DIR)/sources.sha: FORCE $(ECO_SOURCES)/applied
	$(call stamp,$(GRADE_1000_PATCH) $(shell find $(ECO_SOURCES) -type f -not -name applied | sort),$(GRADE_1000_PATCH))

$(GRADE_1000_SOURCES)/applied: $(GRADE_1000_DIR)/sources.sha
	rm -rf $(GRADE_1000_SOURCES) && mkdir -p $(GRADE_1000_DIR)
	cp -r $(ECO_SOURCES) $(GRADE_1000_SOURCES) && rm -f $(GRADE_1000_SOURCES)/applied
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(GRADE_1000_SOURCES) -i $(CURDIR)/$(GRADE_1000_PATCH)
	@echo "$(GRADE_1000_PATCH)" > $@

grade-1000-sources: $(GRADE_1000_SOURCES)/applied

.PHONY: grade-1000-sources

# Synthesis of the grade's copy under its own functional constraints
# SLVT is free, as in the grade trials (flow/grade.mk). Its share of the
# instances is held to the specification's 32% at sign-off.
GRADE_1000_DESIGN := eco/design_1000.json
GRADE_1000_SDC := constraints/$(TOP)_func_1000.sdc
GRADE_1000_NETLIST := $(GRADE_1000_DIR)/synth/$(TOP).v
GRADE_1000_SYNTH_VT := L R SL

ifneq ($(NETLIST),$(GRADE_1000_NETLIST))
$(GRADE_1000_NETLIST): $(GRADE_1000_SOURCES)/applied FORCE
	$(MAKE) --no-print-directory DESIGN_JSON=$(GRADE_1000_DESIGN) SYNTH_DIR=$(GRADE_1000_DIR)/synth NETLIST=$@ \
	  FUNC_SDC=$(GRADE_1000_SDC) SYNTH_VT="$(GRADE_1000_SYNTH_VT)" $@
endif

grade-1000-synth: $(GRADE_1000_NETLIST)

.PHONY: grade-1000-synth

# Picture of the grade's routed layout, with the units that its RTL changed
# highlighted
GRADE_1000_LAYOUT := $(GRADE_1000_DIR)/layout

$(GRADE_1000_LAYOUT)/changed_units.png: $(GRADE_1000_LAYOUT)/$(TOP).def flow/fbcd_1000_picture.tcl
	$(if $(OPENROAD_GUI),,$(error tools/tools.mk names no OPENROAD_GUI to draw the layout picture))
	@echo "layout: picture $@"
	@LAYOUT_PICTURE=$@ QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) LAYOUT_DIR=$(GRADE_1000_LAYOUT) $(OPENROAD_GUI) flow/fbcd_1000_picture.tcl \
	  > $(GRADE_1000_LAYOUT)/changed_units.log 2>&1 || { tail -20 $(GRADE_1000_LAYOUT)/changed_units.log; exit 1; }
	@grep '^picture:' $(GRADE_1000_LAYOUT)/changed_units.log

grade-1000-picture: $(GRADE_1000_LAYOUT)/changed_units.png

.PHONY: grade-1000-picture
