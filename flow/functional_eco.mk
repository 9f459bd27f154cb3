# Release 1.1: a functional ECO on release 1.0's routed database, included by
# the Makefile
#
# Release 1.0's sources stay as they are, so that make rebuilds its database.
# The 1.1 sources are a copy of them with the patches in eco/ applied, in
# this order.

ECO_DIR := $(BUILD)/eco
ECO_SOURCES := $(ECO_DIR)/src
ECO_DESIGN := eco/design.json
ECO_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)
ECO_COPIED := rtl tb model tests/model
ECO_NETLIST := $(ECO_DIR)/synth/$(TOP).v

$(ECO_DIR)/sources.sha: FORCE
	$(call stamp,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort),$(ECO_COPIED))

$(ECO_SOURCES)/applied: $(ECO_DIR)/sources.sha
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	for folder in $(ECO_COPIED); do mkdir -p $(ECO_SOURCES)/$$(dirname $$folder) && cp -r $$folder $(ECO_SOURCES)/$$folder; done
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SOURCES) -i $(CURDIR)/$$patch || exit 1; \
	done
	@echo "$(ECO_PATCHES)" > $@

eco-sources: $(ECO_SOURCES)/applied

# The 1.1 netlist is synthesized as 1.0's is, from the patched copy. It is
# what the equivalence check compares the ECO's result with.
ifneq ($(NETLIST),$(ECO_NETLIST))
$(ECO_NETLIST): $(ECO_SOURCES)/applied FORCE
	$(MAKE) --no-print-directory DESIGN_JSON=$(ECO_DESIGN) SYNTH_DIR=$(ECO_DIR)/synth NETLIST=$@ $@
endif

eco-synth: $(ECO_NETLIST)

.PHONY: eco-sources eco-synth

# The ECO on release 1.0's final routed database, the one that its sign-off
# reads. It stands in its own folder, so 1.0's database is left as it is.
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_ENV = $(LAYOUT_ENV) ECO_DIR=$(ECO_LAYOUT) ECO_START_DB=$(LAYOUT_DIR)/eco.odb ECO_NETLIST=$(ECO_NETLIST) \
          START_CHAINS=$(LAYOUT_DIR)/scan_chains.txt

$(ECO_LAYOUT)/edit.sha: FORCE $(LAYOUT_DIR)/eco.odb $(ECO_NETLIST)
	$(call stamp,flow/functional_eco.tcl flow/functional_eco_plan.py \
	  $(LAYOUT_DIR)/eco.odb $(LAYOUT_DIR)/scan_chains.txt $(ECO_NETLIST) $(LAYOUT_SDC) $(SDC_FILES) $(FAST_VIEWS),\
	  $(call settings_of,$(ECO_SETTINGS)))

$(ECO_LAYOUT)/routed.odb $(ECO_LAYOUT)/routed.def $(ECO_LAYOUT)/scan_chains.txt &: $(ECO_LAYOUT)/edit.sha
	@echo "layout: functional ECO, log in $(ECO_LAYOUT)/edit.log"
	@$(ECO_ENV) $(PNR) flow/functional_eco.tcl > $(ECO_LAYOUT)/edit.log 2>&1 || { tail -40 $(ECO_LAYOUT)/edit.log; exit 1; }
	@grep '^\(plan\|eco11\):' $(ECO_LAYOUT)/edit.log | grep -v 'plan: gate'

$(ECO_LAYOUT)/timing.sha: FORCE $(ECO_LAYOUT)/routed.odb
	$(call stamp,flow/functional_eco_timing.tcl flow/extract.tcl flow/figures.tcl $(ECO_LAYOUT)/routed.odb \
	  $(LAYOUT_SDC) $(SDC_FILES) $(FAST_VIEWS) $(RCX_RULES),$(call settings_of,$(ECO_SETTINGS)))

$(ECO_LAYOUT)/eco.odb $(ECO_LAYOUT)/eco.spef $(ECO_LAYOUT)/$(TOP).def &: $(ECO_LAYOUT)/timing.sha
	@echo "layout: timing of the functional ECO, log in $(ECO_LAYOUT)/timing.log"
	@$(ECO_ENV) $(PNR) flow/functional_eco_timing.tcl > $(ECO_LAYOUT)/timing.log 2>&1 || { tail -40 $(ECO_LAYOUT)/timing.log; exit 1; }
	@grep '^eco11:' $(ECO_LAYOUT)/timing.log

$(ECO_LAYOUT)/gds.sha: FORCE $(ECO_LAYOUT)/$(TOP).def
	$(call stamp,flow/gds.py flow/check_gds_layers.py $(ECO_LAYOUT)/$(TOP).def $(KLAYOUT_TECH) $(LAYER_LIST) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(CELL_GDS),$(GDS_ALLOW_EMPTY))

$(ECO_LAYOUT)/$(TOP).gds: $(ECO_LAYOUT)/gds.sha
	@echo "layout: gds of release 1.1, log in $(ECO_LAYOUT)/gds.log"
	@python3 flow/gds.py --def $(ECO_LAYOUT)/$(TOP).def --top $(TOP) --tech $(KLAYOUT_TECH) \
	  $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) $(addprefix --gds ,$(CELL_GDS)) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(ECO_LAYOUT)/gds.log 2>&1 || { tail -20 $(ECO_LAYOUT)/gds.log; exit 1; }
	@grep '^gds:' $(ECO_LAYOUT)/gds.log
	python3 flow/check_gds_layers.py $@ --layers $(LAYER_LIST)

functional-eco: $(ECO_LAYOUT)/eco.odb $(ECO_LAYOUT)/$(TOP).gds

.PHONY: functional-eco

# Picture of the routed release 1.1, with the added cells highlighted
$(ECO_LAYOUT)/routed.png: $(ECO_LAYOUT)/$(TOP).def flow/eco_picture.tcl
	$(if $(OPENROAD_GUI),,$(error tools/tools.mk names no OPENROAD_GUI to draw the layout picture))
	@echo "layout: picture $@"
	@LAYOUT_PICTURE=$@ QT_QPA_PLATFORM=offscreen $(ECO_ENV) $(OPENROAD_GUI) flow/eco_picture.tcl \
	  > $(ECO_LAYOUT)/picture.log 2>&1 || { tail -20 $(ECO_LAYOUT)/picture.log; exit 1; }
	@grep '^picture:' $(ECO_LAYOUT)/picture.log

eco-picture: $(ECO_LAYOUT)/routed.png

.PHONY: eco-picture
