# Release 1.2, the compact derivative: release 1.1's netlist laid out again
# from synthesis at 65% starting utilization, included by the Makefile with
# RELEASE=compact
#
# The settings below take the place of 1.0's in flow/layout.mk, which sets
# only what is not set here. Releases 1.0 and 1.1 never read this file, so
# their databases stay as they were.

# The 1,000 MHz grade (RELEASE=1000) sets its own folder.
COMPACT_DIR ?= $(BUILD)/compact
LAYOUT_DIR := $(COMPACT_DIR)/layout
LAYOUT_NETLIST := $(BUILD)/eco/synth/$(TOP).v
LAYOUT_SETTINGS_FILES := flow/layout.mk flow/compact.mk
VIEWS_DIR := $(COMPACT_DIR)/views
VIEWS_CHECK_DIR := $(COMPACT_DIR)/views_check
LOOP_DIR := $(COMPACT_DIR)/loop
PIN_MAP := doc/figures/pin_map_compact.png
EARLY_CONFIG := signoff/$(TOP)_compact.toml

# Floorplan
# The outline is derived from the 1.1 scan netlist at 65% and its height
# rounded to the nearest row pair (doc/spec.rst, compact floorplan).
FLOORPLAN_SCRIPT := flow/floorplan_compact.tcl
CORE_UTILIZATION := 65
UTILIZATION_TOLERANCE := 1
DIE_WIDTH := 169.29
DIE_HEIGHT := 112.86
# Halos of 1 um still hold the M4 pin escapes and the M5 straps over the
# macros' supply pins, and free about 1,200 um2 against 1.0's 2 um.
MACRO_HALO := 1.0
# The study chose the tag above the east bank column, the ways against the
# staging channel and a denser, narrower request-queue block, whose entry
# gates then lie within reach of the west tap.
HEADER_TAG := column
HEADER_WAYS := east
QUEUE_DENSITY := 0.75
QUEUE_ASPECT := 3
FLOORPLAN_EXTRA_SETTINGS := HEADER_TAG HEADER_WAYS

# Placement
# Cells start at about 62% of the area that the macros and halos leave, and
# repair, the tree and the hold buffers add about 9%. The placer spreads them
# to 70%, which keeps the placed density under the 75% ceiling.
PLACE_DENSITY := 0.70

# Floorplan study and congestion map
# Each arrangement of the study is built in a folder of its own (LAYOUT_DIR,
# HEADER_TAG, HEADER_WAYS and the queue block's settings on the command
# line) and taken through the clock tree. The study's global route then gives
# its usage and overflow by layer, its wire length and the congestion report,
# from which KLayout draws the map (runs/ record of release 1.2). The chosen
# layout gets its map as part of make layout.
PICTURE_TITLE ?= Congestion at global routing, $(LAYOUT_DIR), commit $(shell git describe --always --dirty 2>/dev/null)

$(LAYOUT_DIR)/study.sha: FORCE $(LAYOUT_DIR)/cts.odb
	$(call stamp,flow/compact_study.tcl $(LAYOUT_DIR)/cts.odb,$(call settings_of,$(ROUTE_SETTINGS)))

$(LAYOUT_DIR)/study.log: $(LAYOUT_DIR)/study.sha
	@echo "layout: floorplan study, log in $@"
	@$(LAYOUT_ENV) $(PNR) flow/compact_study.tcl > $@ 2>&1 || { tail -20 $@; exit 1; }
	@grep -A 12 'Final congestion report' $@

$(LAYOUT_DIR)/congestion.png: $(LAYOUT_DIR)/study.log flow/congestion_map.py
	python3 flow/congestion_map.py --def $(LAYOUT_DIR)/cts.def $(addprefix --lef ,$(MACRO_LEFS)) \
	  --congestion $(LAYOUT_DIR)/study_congestion.rpt --title "$(PICTURE_TITLE)" --out $@

compact-study: $(LAYOUT_DIR)/study.log $(LAYOUT_DIR)/congestion.png

layout: $(LAYOUT_DIR)/congestion.png

.PHONY: compact-study

# Picture of the routed compact layout, with the request-queue block
# highlighted
$(LAYOUT_DIR)/routed_cells.png: $(LAYOUT_DIR)/$(TOP).def flow/compact_picture.tcl
	$(if $(OPENROAD_GUI),,$(error tools/tools.mk names no OPENROAD_GUI to draw the layout picture))
	@echo "layout: picture $@"
	@LAYOUT_PICTURE=$@ QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) $(OPENROAD_GUI) flow/compact_picture.tcl \
	  > $(LAYOUT_DIR)/routed_cells.log 2>&1 || { tail -20 $(LAYOUT_DIR)/routed_cells.log; exit 1; }
	@grep '^picture:' $(LAYOUT_DIR)/routed_cells.log

compact-picture: $(LAYOUT_DIR)/routed_cells.png

layout: $(LAYOUT_DIR)/routed_cells.png

.PHONY: compact-picture
