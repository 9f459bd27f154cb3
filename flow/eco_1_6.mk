# Not included: make at release 1.6's commit b5d22fd runs these ECO stages.

# Release 1.6, made as a second metal-only ECO on release 1.5's routed
# database from the spare cells that 1.5 left. The sources come from
# flow/fbcd_1_6.mk, and the first ECO's stages from flow/eco_1_5.mk.

# Synthesis of the 1.6 copy as 1.5's is synthesized, for the equivalence
# check against the ECO's result
RELEASE_1_6_DESIGN := eco/design_1_6.json
RELEASE_1_6_NETLIST := $(RELEASE_1_6_DIR)/synth/$(TOP).v

ifneq ($(NETLIST),$(RELEASE_1_6_NETLIST))
$(RELEASE_1_6_NETLIST): $(RELEASE_1_6_SOURCES)/applied FORCE
	$(MAKE) --no-print-directory DESIGN_JSON=$(RELEASE_1_6_DESIGN) SYNTH_DIR=$(RELEASE_1_6_DIR)/synth NETLIST=$@ \
	  FUNC_SDC=$(GRADE_1000_SDC) SYNTH_VT="$(GRADE_1000_SYNTH_VT)" $@
endif

release-1.6-synth: $(RELEASE_1_6_NETLIST)

.PHONY: release-1.6-synth

# The ECO on release 1.5's final routed database, the one that make
# signoff-1.5 signs off, in a folder of its own. The stage and its layer
# settings are release 1.5's.
RELEASE_1_6_LAYOUT := $(RELEASE_1_6_DIR)/layout
RELEASE_1_6_EDIT := eco/ring_edit.txt
SPARE_ECO_1_6_ENV = $(LAYOUT_ENV) ECO_DIR=$(RELEASE_1_6_LAYOUT) ECO_START_DB=$(RELEASE_1_5_LAYOUT)/eco.odb \
                    ECO_START_SPEF=$(RELEASE_1_5_LAYOUT)/eco.spef ECO_EDIT=$(RELEASE_1_6_EDIT) \
                    ECO_MIN_LAYER=$(ECO_MIN_LAYER) ECO_MAX_LAYER=$(ECO_MAX_LAYER) ECO_BLOCKED_LAYERS=$(ECO_BLOCKED_LAYERS)

$(RELEASE_1_6_LAYOUT)/edit.sha: FORCE $(RELEASE_1_5_LAYOUT)/eco.odb $(RELEASE_1_5_LAYOUT)/eco.spef
	$(call stamp,flow/spare_eco.tcl flow/extract.tcl flow/figures.tcl $(RELEASE_1_6_EDIT) \
	  $(RELEASE_1_5_LAYOUT)/eco.odb $(RELEASE_1_5_LAYOUT)/eco.spef $(LAYOUT_SDC) $(SDC_FILES) $(FAST_VIEWS) $(RCX_RULES),\
	  ECO_MIN_LAYER=$(ECO_MIN_LAYER) ECO_MAX_LAYER=$(ECO_MAX_LAYER) ECO_BLOCKED_LAYERS=$(ECO_BLOCKED_LAYERS) $(call settings_of,$(ROUTE_SETTINGS)))

# The ECO leaves the scan chains as they are, so 1.5's list stands for them.
$(RELEASE_1_6_LAYOUT)/eco.odb $(RELEASE_1_6_LAYOUT)/eco.spef $(RELEASE_1_6_LAYOUT)/$(TOP).def \
$(RELEASE_1_6_LAYOUT)/scan_chains.txt &: $(RELEASE_1_6_LAYOUT)/edit.sha $(RELEASE_1_5_LAYOUT)/scan_chains.txt
	@echo "layout: ECO of release 1.6 from spare cells, log in $(RELEASE_1_6_LAYOUT)/edit.log"
	@$(SPARE_ECO_1_6_ENV) $(PNR) flow/spare_eco.tcl > $(RELEASE_1_6_LAYOUT)/edit.log 2>&1 || { tail -40 $(RELEASE_1_6_LAYOUT)/edit.log; exit 1; }
	@grep '^spare_eco:' $(RELEASE_1_6_LAYOUT)/edit.log
	cp $(RELEASE_1_5_LAYOUT)/scan_chains.txt $(RELEASE_1_6_LAYOUT)/scan_chains.txt

$(RELEASE_1_6_LAYOUT)/gds.sha: FORCE $(RELEASE_1_6_LAYOUT)/$(TOP).def
	$(call stamp,flow/gds.py flow/check_gds_layers.py $(RELEASE_1_6_LAYOUT)/$(TOP).def $(KLAYOUT_TECH) $(LAYER_LIST) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(CELL_GDS),$(GDS_ALLOW_EMPTY))

$(RELEASE_1_6_LAYOUT)/$(TOP).gds: $(RELEASE_1_6_LAYOUT)/gds.sha
	@echo "layout: gds of release 1.6, log in $(RELEASE_1_6_LAYOUT)/gds.log"
	@python3 flow/gds.py --def $(RELEASE_1_6_LAYOUT)/$(TOP).def --top $(TOP) --tech $(KLAYOUT_TECH) \
	  $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) $(addprefix --gds ,$(CELL_GDS)) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(RELEASE_1_6_LAYOUT)/gds.log 2>&1 || { tail -20 $(RELEASE_1_6_LAYOUT)/gds.log; exit 1; }
	@grep '^gds:' $(RELEASE_1_6_LAYOUT)/gds.log
	python3 flow/check_gds_layers.py $@ --layers $(LAYER_LIST)

release-1.6-eco: $(RELEASE_1_6_LAYOUT)/eco.odb $(RELEASE_1_6_LAYOUT)/$(TOP).gds

.PHONY: release-1.6-eco

# Masks that change, layer by layer, from release 1.5 and from release 1.4's
# base (a report for the release notes, not a check)
release-1.6-masks: $(RELEASE_1_6_LAYOUT)/$(TOP).gds $(RELEASE_1_5_LAYOUT)/$(TOP).gds $(RELEASE_1_4_FINAL)/$(TOP).gds
	python3 flow/mask_diff.py $(RELEASE_1_5_LAYOUT)/$(TOP).gds $(RELEASE_1_6_LAYOUT)/$(TOP).gds --layers $(PLATFORM_DIR)/KLayout/asap7.lyp
	python3 flow/mask_diff.py $(RELEASE_1_4_FINAL)/$(TOP).gds $(RELEASE_1_6_LAYOUT)/$(TOP).gds --layers $(PLATFORM_DIR)/KLayout/asap7.lyp

.PHONY: release-1.6-masks

# Picture of the routed layout, with the spares and rerouted nets of 1.5's
# edit and of 1.6's marked apart
$(RELEASE_1_6_LAYOUT)/eco_spares.png: $(RELEASE_1_6_LAYOUT)/$(TOP).def flow/fbcd_1_6_picture.tcl $(RELEASE_1_5_EDIT) $(RELEASE_1_6_EDIT)
	$(if $(OPENROAD_GUI),,$(error tools/tools.mk names no OPENROAD_GUI to draw the layout picture))
	@echo "layout: picture $@"
	@LAYOUT_PICTURE=$@ QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) LAYOUT_DIR=$(RELEASE_1_6_LAYOUT) \
	  ECO_EDITS="$(RELEASE_1_5_EDIT) $(RELEASE_1_6_EDIT)" \
	  $(OPENROAD_GUI) flow/fbcd_1_6_picture.tcl > $(RELEASE_1_6_LAYOUT)/picture.log 2>&1 || { tail -20 $(RELEASE_1_6_LAYOUT)/picture.log; exit 1; }
	@grep '^picture:' $(RELEASE_1_6_LAYOUT)/picture.log

release-1.6-picture: $(RELEASE_1_6_LAYOUT)/eco_spares.png

.PHONY: release-1.6-picture

# Listed miss: extent keys that repeat (the design review's case of release
# 1.6, also in releases 1.4 and 1.5). Release 1.6 fails it, so it is not in
# the bench list.
RELEASE_1_6_FILES = $(shell python3 -c 'import json; d = json.load(open("$(RELEASE_1_6_DESIGN)")); print(" ".join(d["files"] + d["bench"]["files"]))')

ring-alias: $(RELEASE_1_6_SOURCES)/applied
	@mkdir -p $(RELEASE_1_6_DIR)/ring_alias
	@$(SIM) --top fbcd_tb --seed 1 $(MODEL_FILES) $(RELEASE_1_6_FILES) +test=ring_alias +period_ns=1.0 \
	  > $(RELEASE_1_6_DIR)/ring_alias/ring_alias.log 2>&1; \
	verdict="$$(tail -n 1 $(RELEASE_1_6_DIR)/ring_alias/ring_alias.log)"; \
	echo "ring-alias: $$verdict"; test "$$verdict" = "BENCH PASS"

.PHONY: ring-alias
