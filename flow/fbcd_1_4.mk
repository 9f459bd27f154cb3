# Release 1.4: the grade's sources with release 1.4's RTL patch applied on
# top, in a copy of their own, included by the Makefile. Releases 1.0 to 1.3
# never read this copy.

RELEASE_1_4_DIR := $(BUILD)/fbcd_1_4
RELEASE_1_4_SOURCES := $(RELEASE_1_4_DIR)/src
RELEASE_1_4_PATCH := eco/rtl_1_4.patch

$(RELEASE_1_4_DIR)/sources.sha: FORCE $(GRADE_1000_SOURCES)/applied
	$(call stamp,$(RELEASE_1_4_PATCH) $(shell find $(GRADE_1000_SOURCES) -type f -not -name applied | sort),$(RELEASE_1_4_PATCH))

$(RELEASE_1_4_SOURCES)/applied: $(RELEASE_1_4_DIR)/sources.sha
	rm -rf $(RELEASE_1_4_SOURCES) && mkdir -p $(RELEASE_1_4_DIR)
	cp -r $(GRADE_1000_SOURCES) $(RELEASE_1_4_SOURCES) && rm -f $(RELEASE_1_4_SOURCES)/applied
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(RELEASE_1_4_SOURCES) -i $(CURDIR)/$(RELEASE_1_4_PATCH)
	@echo "$(RELEASE_1_4_PATCH)" > $@

release-1.4-sources: $(RELEASE_1_4_SOURCES)/applied

.PHONY: release-1.4-sources

# Synthesis of the copy under the grade's functional constraints, with the
# grade's threshold voltages
RELEASE_1_4_DESIGN := eco/design_1_4.json
RELEASE_1_4_NETLIST := $(RELEASE_1_4_DIR)/synth/$(TOP).v

ifneq ($(NETLIST),$(RELEASE_1_4_NETLIST))
$(RELEASE_1_4_NETLIST): $(RELEASE_1_4_SOURCES)/applied FORCE
	$(MAKE) --no-print-directory DESIGN_JSON=$(RELEASE_1_4_DESIGN) SYNTH_DIR=$(RELEASE_1_4_DIR)/synth NETLIST=$@ \
	  FUNC_SDC=$(GRADE_1000_SDC) SYNTH_VT="$(GRADE_1000_SYNTH_VT)" $@
endif

release-1.4-synth: $(RELEASE_1_4_NETLIST)

.PHONY: release-1.4-synth

# Picture of the routed layout, with the changed units and the spare groups
# marked
RELEASE_1_4_LAYOUT := $(RELEASE_1_4_DIR)/layout

$(RELEASE_1_4_LAYOUT)/changed_units.png: $(RELEASE_1_4_LAYOUT)/$(TOP).def flow/fbcd_1_4_picture.tcl
	$(if $(OPENROAD_GUI),,$(error tools/tools.mk names no OPENROAD_GUI to draw the layout picture))
	@echo "layout: picture $@"
	@LAYOUT_PICTURE=$@ QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) LAYOUT_DIR=$(RELEASE_1_4_LAYOUT) $(OPENROAD_GUI) flow/fbcd_1_4_picture.tcl \
	  > $(RELEASE_1_4_LAYOUT)/changed_units.log 2>&1 || { tail -20 $(RELEASE_1_4_LAYOUT)/changed_units.log; exit 1; }
	@grep '^picture:' $(RELEASE_1_4_LAYOUT)/changed_units.log

release-1.4-picture: $(RELEASE_1_4_LAYOUT)/changed_units.png

.PHONY: release-1.4-picture
