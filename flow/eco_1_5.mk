# Not included: make at release 1.6's commit b5d22fd runs these ECO stages.

# Release 1.5, the FENCE register, made as a metal-only ECO on release 1.4's
# routed database from its spare cells. The sources come from
# flow/fbcd_1_5.mk.

# Synthesis of the 1.5 copy as 1.4's is synthesized. The ECO does not use
# this netlist; the equivalence check compares the ECO's result with it.
RELEASE_1_5_DESIGN := eco/design_1_5.json
RELEASE_1_5_NETLIST := $(RELEASE_1_5_DIR)/synth/$(TOP).v

ifneq ($(NETLIST),$(RELEASE_1_5_NETLIST))
$(RELEASE_1_5_NETLIST): $(RELEASE_1_5_SOURCES)/applied FORCE
	$(MAKE) --no-print-directory DESIGN_JSON=$(RELEASE_1_5_DESIGN) SYNTH_DIR=$(RELEASE_1_5_DIR)/synth NETLIST=$@ \
	  FUNC_SDC=$(GRADE_1000_SDC) SYNTH_VT="$(GRADE_1000_SYNTH_VT)" $@
endif

release-1.5-synth: $(RELEASE_1_5_NETLIST)

.PHONY: release-1.5-synth

# The ECO on release 1.4's final routed database, the one that make
# signoff-1.4 signs off, in a folder of its own so that 1.4's database is
# left as it is
RELEASE_1_4_FINAL := $(RELEASE_1_4_DIR)/layout
RELEASE_1_5_LAYOUT := $(RELEASE_1_5_DIR)/layout
RELEASE_1_5_EDIT := eco/fence_edit.txt
# The edit's wires stay off M5 to M7, which carry the grid's straps and the
# clock spine.
ECO_MIN_LAYER := M2
ECO_MAX_LAYER := M4
ECO_BLOCKED_LAYERS := M5-M7
SPARE_ECO_ENV = $(LAYOUT_ENV) ECO_DIR=$(RELEASE_1_5_LAYOUT) ECO_START_DB=$(RELEASE_1_4_FINAL)/eco.odb \
                ECO_START_SPEF=$(RELEASE_1_4_FINAL)/eco.spef ECO_EDIT=$(RELEASE_1_5_EDIT) \
                ECO_MIN_LAYER=$(ECO_MIN_LAYER) ECO_MAX_LAYER=$(ECO_MAX_LAYER) ECO_BLOCKED_LAYERS=$(ECO_BLOCKED_LAYERS)

$(RELEASE_1_5_LAYOUT)/edit.sha: FORCE $(RELEASE_1_4_FINAL)/eco.odb $(RELEASE_1_4_FINAL)/eco.spef
	$(call stamp,flow/spare_eco.tcl flow/extract.tcl flow/figures.tcl $(RELEASE_1_5_EDIT) \
	  $(RELEASE_1_4_FINAL)/eco.odb $(RELEASE_1_4_FINAL)/eco.spef $(LAYOUT_SDC) $(SDC_FILES) $(FAST_VIEWS) $(RCX_RULES),\
	  ECO_MIN_LAYER=$(ECO_MIN_LAYER) ECO_MAX_LAYER=$(ECO_MAX_LAYER) ECO_BLOCKED_LAYERS=$(ECO_BLOCKED_LAYERS) $(call settings_of,$(ROUTE_SETTINGS)))

# The ECO leaves the scan chains as they are, so 1.4's list stands for them.
$(RELEASE_1_5_LAYOUT)/eco.odb $(RELEASE_1_5_LAYOUT)/eco.spef $(RELEASE_1_5_LAYOUT)/$(TOP).def \
$(RELEASE_1_5_LAYOUT)/scan_chains.txt &: $(RELEASE_1_5_LAYOUT)/edit.sha $(RELEASE_1_4_FINAL)/scan_chains.txt
	@echo "layout: ECO of release 1.5 from spare cells, log in $(RELEASE_1_5_LAYOUT)/edit.log"
	@$(SPARE_ECO_ENV) $(PNR) flow/spare_eco.tcl > $(RELEASE_1_5_LAYOUT)/edit.log 2>&1 || { tail -40 $(RELEASE_1_5_LAYOUT)/edit.log; exit 1; }
	@grep '^spare_eco:' $(RELEASE_1_5_LAYOUT)/edit.log
	cp $(RELEASE_1_4_FINAL)/scan_chains.txt $(RELEASE_1_5_LAYOUT)/scan_chains.txt

$(RELEASE_1_5_LAYOUT)/gds.sha: FORCE $(RELEASE_1_5_LAYOUT)/$(TOP).def
	$(call stamp,flow/gds.py flow/check_gds_layers.py $(RELEASE_1_5_LAYOUT)/$(TOP).def $(KLAYOUT_TECH) $(LAYER_LIST) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(CELL_GDS),$(GDS_ALLOW_EMPTY))

$(RELEASE_1_5_LAYOUT)/$(TOP).gds: $(RELEASE_1_5_LAYOUT)/gds.sha
	@echo "layout: gds of release 1.5, log in $(RELEASE_1_5_LAYOUT)/gds.log"
	@python3 flow/gds.py --def $(RELEASE_1_5_LAYOUT)/$(TOP).def --top $(TOP) --tech $(KLAYOUT_TECH) \
	  $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) $(addprefix --gds ,$(CELL_GDS)) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(RELEASE_1_5_LAYOUT)/gds.log 2>&1 || { tail -20 $(RELEASE_1_5_LAYOUT)/gds.log; exit 1; }
	@grep '^gds:' $(RELEASE_1_5_LAYOUT)/gds.log
	python3 flow/check_gds_layers.py $@ --layers $(LAYER_LIST)

release-1.5-eco: $(RELEASE_1_5_LAYOUT)/eco.odb $(RELEASE_1_5_LAYOUT)/$(TOP).gds

.PHONY: release-1.5-eco

# Picture of the routed layout, with the taken spares and the rerouted nets
# marked
$(RELEASE_1_5_LAYOUT)/eco_spares.png: $(RELEASE_1_5_LAYOUT)/$(TOP).def flow/fbcd_1_5_picture.tcl $(RELEASE_1_5_EDIT)
	$(if $(OPENROAD_GUI),,$(error tools/tools.mk names no OPENROAD_GUI to draw the layout picture))
	@echo "layout: picture $@"
	@LAYOUT_PICTURE=$@ QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) LAYOUT_DIR=$(RELEASE_1_5_LAYOUT) ECO_EDIT=$(RELEASE_1_5_EDIT) \
	  $(OPENROAD_GUI) flow/fbcd_1_5_picture.tcl > $(RELEASE_1_5_LAYOUT)/picture.log 2>&1 || { tail -20 $(RELEASE_1_5_LAYOUT)/picture.log; exit 1; }
	@grep '^picture:' $(RELEASE_1_5_LAYOUT)/picture.log

release-1.5-picture: $(RELEASE_1_5_LAYOUT)/eco_spares.png

.PHONY: release-1.5-picture
