# Release 1.7, a new layout of the 1,000 MHz grade, included by the Makefile.
# Its sources are a copy of release 1.4's with the patches below applied, in
# this order. They carry the changes of releases 1.5 and 1.6, whose ECO
# patches the build no longer reads.

RELEASE_1_7_DIR := $(BUILD)/fbcd_1_7
RELEASE_1_7_SOURCES := $(RELEASE_1_7_DIR)/src
RELEASE_1_7_PATCHES := $(wildcard eco/rtl_1_7.patch eco/tb_1_7.patch eco/model_1_7.patch)

$(RELEASE_1_7_DIR)/sources.sha: FORCE $(RELEASE_1_4_SOURCES)/applied
	$(call stamp,$(RELEASE_1_7_PATCHES) $(shell find $(RELEASE_1_4_SOURCES) -type f -not -name applied | sort),$(RELEASE_1_7_PATCHES))

$(RELEASE_1_7_SOURCES)/applied: $(RELEASE_1_7_DIR)/sources.sha
	rm -rf $(RELEASE_1_7_SOURCES) && mkdir -p $(RELEASE_1_7_DIR)
	cp -r $(RELEASE_1_4_SOURCES) $(RELEASE_1_7_SOURCES) && rm -f $(RELEASE_1_7_SOURCES)/applied
	for patch in $(RELEASE_1_7_PATCHES); do \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(RELEASE_1_7_SOURCES) -i $(CURDIR)/$$patch || exit 1; \
	done
	@echo "$(RELEASE_1_7_PATCHES)" > $@

release-1.7-sources: $(RELEASE_1_7_SOURCES)/applied

.PHONY: release-1.7-sources

# Synthesis of the copy as release 1.4's is synthesized, under the grade's
# functional constraints and with the grade's threshold voltages
RELEASE_1_7_DESIGN := eco/design_1_7.json
RELEASE_1_7_NETLIST := $(RELEASE_1_7_DIR)/synth/$(TOP).v

ifneq ($(NETLIST),$(RELEASE_1_7_NETLIST))
$(RELEASE_1_7_NETLIST): $(RELEASE_1_7_SOURCES)/applied FORCE
	$(MAKE) --no-print-directory DESIGN_JSON=$(RELEASE_1_7_DESIGN) SYNTH_DIR=$(RELEASE_1_7_DIR)/synth NETLIST=$@ \
	  FUNC_SDC=$(GRADE_1000_SDC) SYNTH_VT="$(GRADE_1000_SYNTH_VT)" $@
endif

release-1.7-synth: $(RELEASE_1_7_NETLIST)

.PHONY: release-1.7-synth

# Picture of the routed layout, with the units that 1.7 changes and the
# spare groups marked
RELEASE_1_7_LAYOUT := $(RELEASE_1_7_DIR)/layout

$(RELEASE_1_7_LAYOUT)/changed_units.png: $(RELEASE_1_7_LAYOUT)/$(TOP).def flow/fbcd_1_7_picture.tcl
	$(if $(OPENROAD_GUI),,$(error tools/tools.mk names no OPENROAD_GUI to draw the layout picture))
	@echo "layout: picture $@"
	@LAYOUT_PICTURE=$@ QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) LAYOUT_DIR=$(RELEASE_1_7_LAYOUT) $(OPENROAD_GUI) flow/fbcd_1_7_picture.tcl \
	  > $(RELEASE_1_7_LAYOUT)/changed_units.log 2>&1 || { tail -20 $(RELEASE_1_7_LAYOUT)/changed_units.log; exit 1; }
	@grep '^picture:' $(RELEASE_1_7_LAYOUT)/changed_units.log

release-1.7-picture: $(RELEASE_1_7_LAYOUT)/changed_units.png

.PHONY: release-1.7-picture
