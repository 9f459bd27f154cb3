# Layout stages of fbcd, included by the Makefile

THREADS ?= 8
LAYOUT_DIR ?= $(BUILD)/layout
LAYOUT_NETLIST ?= $(NETLIST)
LAYOUT_SDC ?= $(FUNC_SDC)

# Floorplan
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
CORE_UTILIZATION ?= 50
DIE_ASPECT ?= 1.5
# Outline frozen at the second RTL freeze, as derived from the netlist with the
# 288-entry request queue at 50%
DIE_WIDTH ?= 191.97
DIE_HEIGHT ?= 127.98
MACRO_HALO ?= 2.0
TAP_CELL := TAPCELL_ASAP7_75t_R
TAP_DISTANCE := 25
PIN_LAYER_HORIZONTAL := M4
PIN_LAYER_VERTICAL := M5
# Request queue entries and their clock gates, placed in the west strip
QUEUE_CELLS ?= ^u_req[./].*queue
QUEUE_DENSITY ?= 0.6
QUEUE_ASPECT ?= 2

# Power grid
# The macros draw four fifths of the power, so the drop is set by the M6 and
# M7 straps that carry their current and by the feed points, not by M5.
PDN_M6_PITCH ?= 5.4
PDN_M7_PITCH ?= 5
PDN_FEED_PITCH ?= 20

# Scan
SCAN_CHAINS := 8
SCAN_ENABLE_BUFFER := BUFx4_ASAP7_75t_R

# Cells kept out of repair: the small and the sequential ones, and at
# placement SLVT too, which the clock tree and the repairs after it take
# within the 32% share
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* ICG* DHL* DLL*
PLACE_DONT_USE ?= $(DONT_USE) *_ASAP7_75t_SL

# Placement
PLACE_DENSITY ?= 0.60
MIN_ROUTING_LAYER := M2
MIN_CLOCK_ROUTING_LAYER := M4
MAX_ROUTING_LAYER := M7
LOOP_REGISTERS := gen_lane?0?.u_lane.u_recon.gen_channel?*?.u_channel.value?0?*

# Trial clock tree
CTS_TAP_PITCH ?= 40
CTS_SPINE_BUFFER := BUFx12f_ASAP7_75t_SL
CTS_BUFFERS := BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
CTS_MAX_SKEW ?= 55
CTS_GATE_GROUP := 16
CTS_GROUP_GATE := ICGx2_ASAP7_75t_SL

# Clock tree and timing repair
# Setup is repaired with some slack in hand for the routes to come, and hold
# at both corners with a small margin against extraction.
SETUP_MARGIN ?= 20
HOLD_MARGIN ?= 22

# Routing
ROUTE_LAYER_ADJUSTMENT ?= 0.25
ROUTE_THREADS := 8
FILL_CELLS = $(foreach vt,$(LAYOUT_VT),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
RCX_RULES := $(KIT)/rcx_patterns.rules

# ECO
# Endpoints that pass by less than these margins are mended too; the ECO is
# a no-op on a routed design that meets them. The flow reads hold at FF
# within 0.7 ps of sign-off (run r12), and hold is kept to at least 9.7 ps
# at sign-off, so the ECO mends hold below 11 ps.
ECO_SETUP_MARGIN ?= 0
ECO_HOLD_MARGIN ?= 11
ECO_ROUNDS ?= 2

# GDS
# The kit has no layout for its fake SRAMs, which stay empty cells.
GDS_ALLOW_EMPTY := fake(ram7|regfile)_.*

# Views at the slow corner
# The clock tree takes SLVT buffers, so its views are read beside synthesis's.
LAYOUT_VT := L R SL
MAKE_TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
CELL_LEFS := $(foreach vt,$(LAYOUT_VT),$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_NAMES := fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x28
MACRO_LEFS := $(foreach macro,$(MACRO_NAMES),$(KIT)/lef/$(macro).lef)
CELL_LIBS := $(foreach vt,$(LAYOUT_VT),$(foreach group,AO INVBUF OA SIMPLE SEQ,\
               $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*)))
MACRO_LIBS := $(foreach macro,$(MACRO_NAMES),$(KIT)/lib/NLDM/$(macro).lib)
CELL_GDS := $(foreach vt,$(LAYOUT_VT),$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
LAYER_LIST := $(PLATFORM_DIR)/layers.mk
LAYOUT_VIEWS := $(TECH_LEF) $(SET_RC_TCL) $(MAKE_TRACKS) $(CELL_LEFS) $(MACRO_LEFS) $(CELL_LIBS) $(MACRO_LIBS)

# Views at the fast corner, for hold from the clock tree on
# The kit holds two dates of one of the fast libraries, and the older is the
# one that matches the slow set, so the first of each group is taken.
FAST_CELL_LIBS := $(foreach vt,$(LAYOUT_VT),$(foreach group,AO INVBUF OA SIMPLE SEQ,\
                    $(firstword $(sort $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_FF_nldm_*.lib*)))))
FAST_VIEWS := $(LAYOUT_VIEWS) $(FAST_CELL_LIBS)

FLOORPLAN_SETTINGS := CORE_UTILIZATION DIE_ASPECT DIE_WIDTH DIE_HEIGHT MACRO_HALO TAP_CELL TAP_DISTANCE \
                      PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL SCAN_CHAINS QUEUE_CELLS QUEUE_DENSITY QUEUE_ASPECT \
                      $(FLOORPLAN_EXTRA_SETTINGS)
PDN_SETTINGS := MACRO_HALO PDN_M6_PITCH PDN_M7_PITCH PDN_FEED_PITCH
SCAN_SETTINGS := SCAN_CHAINS SCAN_ENABLE_BUFFER PLACE_DENSITY
# Spare cells join the placement only where SPARE_SCRIPT is set, so that
# the stamps of releases without spares stay as they were.
SPARE_SETTINGS = $(if $(SPARE_SCRIPT),SPARE_SCRIPT SPARE_GROUP SPARE_DISTANCE SPARE_UNITS SPARE_UNIT_AREA)
PLACE_SETTINGS := PLACE_DONT_USE PLACE_DENSITY MIN_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER MAX_ROUTING_LAYER LOOP_REGISTERS \
                  $(SPARE_SETTINGS)
CTS_SETTINGS := DONT_USE CTS_TAP_PITCH CTS_SPINE_BUFFER CTS_BUFFERS CTS_MAX_SKEW CTS_GATE_GROUP CTS_GROUP_GATE
TREE_SETTINGS := $(CTS_SETTINGS) MIN_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER MAX_ROUTING_LAYER \
                 SETUP_MARGIN HOLD_MARGIN
ROUTE_SETTINGS := DONT_USE MIN_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER MAX_ROUTING_LAYER SETUP_MARGIN HOLD_MARGIN \
                  ROUTE_LAYER_ADJUSTMENT ROUTE_THREADS FILL_CELLS RCX_RULES
ECO_SETTINGS := $(ROUTE_SETTINGS) ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_ROUNDS
LAYOUT_SETTINGS := $(sort $(FLOORPLAN_SETTINGS) $(PDN_SETTINGS) $(SCAN_SETTINGS) $(PLACE_SETTINGS) \
                     $(TREE_SETTINGS) $(ECO_SETTINGS))
settings_of = $(foreach name,$(1),$(name)=$($(name)))

# The scripts read their inputs and settings from the environment.
LAYOUT_ENV = DESIGN=$(TOP) LAYOUT_DIR=$(LAYOUT_DIR) NETLIST=$(LAYOUT_NETLIST) SDC_FILE=$(LAYOUT_SDC) \
             IMPLEMENTATION_SDC=$(IMPLEMENTATION_SDC) \
             TECH_LEF=$(TECH_LEF) SET_RC_TCL=$(SET_RC_TCL) MAKE_TRACKS=$(MAKE_TRACKS) \
             CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" LIB_FILES="$(CELL_LIBS) $(MACRO_LIBS)" \
             FAST_LIB_FILES="$(FAST_CELL_LIBS) $(MACRO_LIBS)" \
             EXTRACT_COMMAND="$(EXTRACT_COMMAND)" \
             $(foreach name,$(LAYOUT_SETTINGS),$(name)="$($(name))")

# Extraction runs in OpenROAD, on the DEF, in every stage that needs it.
EXTRACT_COMMAND = $(OPENROAD) flow/extract.tcl

# Usage in a recipe: $(call run_stage,NAME)
define run_stage
@echo "layout: $(1), log in $(LAYOUT_DIR)/$(1).log"
@$(LAYOUT_ENV) $(PNR) flow/$(1).tcl > $(LAYOUT_DIR)/$(1).log 2>&1 || { tail -40 $(LAYOUT_DIR)/$(1).log; exit 1; }
endef

# Stamps
# Each stage reads the database of the one before, and reruns when the hash
# of its scripts, views, previous database or settings changes.
$(LAYOUT_DIR)/floorplan.sha: FORCE $(LAYOUT_NETLIST) $(TECH_LEF)
	$(call stamp,$(FLOORPLAN_SCRIPT) $(LAYOUT_NETLIST) $(LAYOUT_VIEWS),$(call settings_of,$(FLOORPLAN_SETTINGS)))

$(LAYOUT_DIR)/pdn.sha: FORCE $(LAYOUT_DIR)/floorplan.odb
	$(call stamp,flow/pdn.tcl $(LAYOUT_DIR)/floorplan.odb,$(call settings_of,$(PDN_SETTINGS)))

$(LAYOUT_DIR)/scan.sha: FORCE $(LAYOUT_DIR)/pdn.odb
	$(call stamp,flow/scan.tcl $(LAYOUT_DIR)/pdn.odb $(LAYOUT_VIEWS),$(call settings_of,$(SCAN_SETTINGS)))

$(LAYOUT_DIR)/place.sha: FORCE $(LAYOUT_DIR)/scan.odb $(LAYOUT_SDC)
	$(call stamp,flow/place.tcl $(SPARE_SCRIPT) $(LAYOUT_DIR)/scan.odb $(LAYOUT_SDC) $(SDC_FILES) $(LAYOUT_VIEWS),$(call settings_of,$(PLACE_SETTINGS)))

$(LAYOUT_DIR)/cts_trial.sha: FORCE $(LAYOUT_DIR)/place.odb
	$(call stamp,flow/cts_trial.tcl $(LAYOUT_DIR)/place.odb $(LAYOUT_SDC) $(SDC_FILES) $(LAYOUT_VIEWS),$(call settings_of,$(CTS_SETTINGS)))

$(LAYOUT_DIR)/cts.sha: FORCE $(LAYOUT_DIR)/place.odb
	$(call stamp,flow/cts.tcl flow/figures.tcl $(LAYOUT_DIR)/place.odb $(LAYOUT_SDC) $(SDC_FILES) $(FAST_VIEWS),$(call settings_of,$(TREE_SETTINGS)))

$(LAYOUT_DIR)/route.sha: FORCE $(LAYOUT_DIR)/cts.odb
	$(call stamp,flow/route.tcl flow/figures.tcl $(LAYOUT_DIR)/cts.odb $(LAYOUT_SDC) $(SDC_FILES) $(FAST_VIEWS) $(RCX_RULES),$(call settings_of,$(ROUTE_SETTINGS)))

$(LAYOUT_DIR)/extract.sha: FORCE $(LAYOUT_DIR)/route.def
	$(call stamp,flow/extract.tcl $(LAYOUT_DIR)/route.def $(LAYOUT_VIEWS) $(RCX_RULES),)

$(LAYOUT_DIR)/eco.sha: FORCE $(LAYOUT_DIR)/route.odb $(LAYOUT_DIR)/route.spef
	$(call stamp,flow/eco.tcl flow/extract.tcl flow/figures.tcl $(LAYOUT_DIR)/route.odb $(LAYOUT_DIR)/route.spef $(LAYOUT_SDC) $(SDC_FILES) $(FAST_VIEWS) $(RCX_RULES),$(call settings_of,$(ECO_SETTINGS)))

$(LAYOUT_DIR)/gds.sha: FORCE $(LAYOUT_DIR)/$(TOP).def
	$(call stamp,flow/gds.py flow/check_gds_layers.py $(LAYOUT_DIR)/$(TOP).def $(KLAYOUT_TECH) $(LAYER_LIST) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(CELL_GDS),$(GDS_ALLOW_EMPTY))

$(LAYOUT_DIR)/route_picture.sha: FORCE $(LAYOUT_DIR)/route.odb
	$(call stamp,flow/route.tcl $(LAYOUT_DIR)/route.def,)

$(LAYOUT_DIR)/picture.sha: FORCE $(LAYOUT_DIR)/place.odb
	$(call stamp,flow/place.tcl $(LAYOUT_DIR)/place.def,)

# Stages
$(LAYOUT_DIR)/floorplan.odb: $(LAYOUT_DIR)/floorplan.sha
	@echo "layout: floorplan, log in $(LAYOUT_DIR)/floorplan.log"
	@$(LAYOUT_ENV) $(PNR) $(FLOORPLAN_SCRIPT) > $(LAYOUT_DIR)/floorplan.log 2>&1 || { tail -40 $(LAYOUT_DIR)/floorplan.log; exit 1; }
	@grep '^floorplan:' $(LAYOUT_DIR)/floorplan.log

$(LAYOUT_DIR)/pdn.odb: $(LAYOUT_DIR)/pdn.sha
	$(call run_stage,pdn)
	@grep '^pdn:' $(LAYOUT_DIR)/pdn.log

$(LAYOUT_DIR)/scan.odb $(LAYOUT_DIR)/scan_chains.txt &: $(LAYOUT_DIR)/scan.sha
	$(call run_stage,scan)
	@grep '^scan:' $(LAYOUT_DIR)/scan.log

$(LAYOUT_DIR)/place.odb: $(LAYOUT_DIR)/place.sha
	$(call run_stage,place)
	@grep '^place:' $(LAYOUT_DIR)/place.log

$(LAYOUT_DIR)/cts_trial.odb: $(LAYOUT_DIR)/cts_trial.sha
	$(call run_stage,cts_trial)
	@cat $(LAYOUT_DIR)/cts_trial.rpt

$(LAYOUT_DIR)/cts.odb: $(LAYOUT_DIR)/cts.sha
	$(call run_stage,cts)
	@grep '^cts:' $(LAYOUT_DIR)/cts.log

$(LAYOUT_DIR)/route.odb $(LAYOUT_DIR)/route.def &: $(LAYOUT_DIR)/route.sha
	$(call run_stage,route)
	@grep '^\(global_\)\?route:' $(LAYOUT_DIR)/route.log

# Parasitics of the routed design
# The router's own extraction read 13% more capacitance than sign-off's,
# which made hold at FF look about 4 ps better in the flow than at sign-off.
# The flow therefore extracts from the DEF as sign-off does.
$(LAYOUT_DIR)/route.spef: $(LAYOUT_DIR)/extract.sha
	$(if $(OPENROAD),,$(error tools/tools.mk names no OPENROAD to extract the routed design))
	@echo "layout: extract, log in $(LAYOUT_DIR)/extract.log"
	@EXTRACT_DEF=$(LAYOUT_DIR)/route.def EXTRACT_SPEF=$@ $(LAYOUT_ENV) $(EXTRACT_COMMAND) \
	  > $(LAYOUT_DIR)/extract.log 2>&1 || { tail -20 $(LAYOUT_DIR)/extract.log; exit 1; }
	@grep '^extract:' $(LAYOUT_DIR)/extract.log

# The routed design after the ECO, under the name that sign-off reads
$(LAYOUT_DIR)/eco.odb $(LAYOUT_DIR)/eco.spef $(LAYOUT_DIR)/$(TOP).def &: $(LAYOUT_DIR)/eco.sha
	$(call run_stage,eco)
	@grep '^eco:' $(LAYOUT_DIR)/eco.log

# The GDS is merged in KLayout and then held to the reduced stack.
$(LAYOUT_DIR)/$(TOP).gds: $(LAYOUT_DIR)/gds.sha
	@echo "layout: gds, log in $(LAYOUT_DIR)/gds.log"
	@python3 flow/gds.py --def $(LAYOUT_DIR)/$(TOP).def --top $(TOP) --tech $(KLAYOUT_TECH) \
	  $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) $(addprefix --gds ,$(CELL_GDS)) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(LAYOUT_DIR)/gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/gds.log; exit 1; }
	@grep '^gds:' $(LAYOUT_DIR)/gds.log
	python3 flow/check_gds_layers.py $@ --layers $(LAYER_LIST)

# The router's tool draws nothing, so the picture is drawn by OpenROAD.
$(LAYOUT_DIR)/place.png: $(LAYOUT_DIR)/picture.sha
	$(if $(OPENROAD_GUI),,$(error tools/tools.mk names no OPENROAD_GUI to draw the layout picture))
	@echo "layout: picture $@"
	@LAYOUT_PICTURE=$@ QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) $(OPENROAD_GUI) flow/place.tcl \
	  > $(LAYOUT_DIR)/picture.log 2>&1 || { tail -20 $(LAYOUT_DIR)/picture.log; exit 1; }

$(LAYOUT_DIR)/route.png: $(LAYOUT_DIR)/route_picture.sha
	$(if $(OPENROAD),,$(error tools/tools.mk names no OPENROAD to draw the layout picture))
	@echo "layout: picture $@"
	@LAYOUT_PICTURE=$@ QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) $(OPENROAD) flow/route.tcl \
	  > $(LAYOUT_DIR)/route_picture.log 2>&1 || { tail -20 $(LAYOUT_DIR)/route_picture.log; exit 1; }

# Pin map of the integration notes, from the routed DEF
# The picture names the layout's run, which is taken as the checkout's
# commit unless PIN_MAP_RUN says otherwise.
PIN_MAP ?= doc/figures/pin_map.png
PIN_MAP_RUN ?= commit $(shell git describe --always --dirty 2>/dev/null)

$(PIN_MAP): $(LAYOUT_DIR)/$(TOP).def doc/figures/pin_map.tcl
	$(if $(OPENROAD_GUI),,$(error tools/tools.mk names no OPENROAD_GUI to draw the pin map))
	@echo "layout: picture $@"
	@PICTURE=$@ PICTURE_RUN="$(PIN_MAP_RUN)" QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) $(OPENROAD_GUI) \
	  doc/figures/pin_map.tcl > $(LAYOUT_DIR)/pin_map.log 2>&1 || { tail -20 $(LAYOUT_DIR)/pin_map.log; exit 1; }

floorplan: $(LAYOUT_DIR)/floorplan.odb
pdn: $(LAYOUT_DIR)/pdn.odb
scan: $(LAYOUT_DIR)/scan.odb
place: $(LAYOUT_DIR)/place.odb
cts_trial: $(LAYOUT_DIR)/cts_trial.odb
cts: $(LAYOUT_DIR)/cts.odb
route: $(LAYOUT_DIR)/route.odb
extract: $(LAYOUT_DIR)/route.spef
eco: $(LAYOUT_DIR)/eco.odb
gds: $(LAYOUT_DIR)/$(TOP).gds
route-picture: $(LAYOUT_DIR)/route.png
picture: $(LAYOUT_DIR)/place.png
pin-map: $(PIN_MAP)

# Floorplan and scan targets of the placed design
LAYOUT_SETTINGS_FILES ?= flow/layout.mk
UTILIZATION_TOLERANCE ?= 2
check-floorplan: $(LAYOUT_DIR)/place.odb
	python3 flow/check_floorplan.py $(addprefix --settings ,$(LAYOUT_SETTINGS_FILES)) \
	  $(if $(UTILIZATION_CEILING),--utilization-ceiling $(UTILIZATION_CEILING),--utilization-target $(CORE_UTILIZATION) --utilization-tolerance $(UTILIZATION_TOLERANCE)) --def $(LAYOUT_DIR)/place.def \
	  --scan-def $(LAYOUT_DIR)/scan.def --chains $(LAYOUT_DIR)/scan_chains.txt \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)) $(if $(SPARE_SCRIPT),--spares "$(SPARE_GROUP)" \
	    --spare-distance $(SPARE_DISTANCE) --spare-units "$(SPARE_UNITS)" --spare-unit-area $(SPARE_UNIT_AREA))

layout: place picture check-floorplan cts route route-picture eco gds pin-map

EARLY_INPUT := $(LAYOUT_DIR)/place.def

.PHONY: floorplan pdn scan place cts_trial cts route extract eco gds picture route-picture pin-map check-floorplan layout

# Hand-off views
# They are written from the release's final database, after its last ECO,
# each in a session of its own. A timing model sees only its own corner's views, since with
# several loaded the fast model takes the slow clock-to-output. Each
# corner's model and constraints are written from the SPEF that sign-off
# timed at that corner, so the views follow make signoff's run of the
# command.
VIEWS_DIR ?= $(BUILD)/views
VIEWS_SDC := flow/views.sdc
TYPICAL_CELL_LIBS := $(foreach vt,$(LAYOUT_VT),$(foreach group,AO INVBUF OA SIMPLE SEQ,\
                       $(firstword $(sort $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_TT_nldm_*.lib*)))))
PHYSICAL_CELLS = $(TAP_CELL) $(FILL_CELLS)
VIEW_SETTINGS := PHYSICAL_CELLS PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL
VIEW_SESSIONS := layout ss tt ff func shift check
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(TOP),.odb .def .gds .lef .v _physical.v _ss.lib _tt.lib _ff.lib _func.sdc _shift.sdc)

# Parasitics at each corner
# Sign-off extracts the routed DEF itself and empties its folder first, so
# after its run these are the files that it timed. The flow's own
# extraction of the final design is the same apart from its date line,
# which shows that they belong to this layout.
SIGNOFF_PARASITICS := $(BUILD)/signoff/$(SIGNOFF_NAME)/parasitics
CORNER_SPEFS := $(addprefix $(VIEWS_DIR)/$(TOP)_,ss.spef tt.spef ff.spef)

corner-spef: $(FINAL_DIR)/eco.spef
	@mkdir -p $(VIEWS_DIR)
	@rm -f $(CORNER_SPEFS)
	@layout=$$(grep -v '^\*DATE' $(FINAL_DIR)/eco.spef | sha256sum); \
	for corner in SS TT FF; do \
	  source=$(SIGNOFF_PARASITICS)/$$corner.spef; \
	  if ! head -n 5 $$source 2>/dev/null | grep -q '^\*DESIGN "$(TOP)"'; then \
	    echo "views: $$source is missing or not a SPEF of $(TOP)" >&2; exit 1; \
	  fi; \
	  if [ "$$(grep -v '^\*DATE' $$source | sha256sum)" != "$$layout" ]; then \
	    echo "views: $$source is not the extraction of this layout's $(FINAL_DIR)/eco.spef" >&2; exit 1; \
	  fi; \
	done
	@for corner in SS TT FF; do \
	  target=$(VIEWS_DIR)/$(TOP)_$$(echo $$corner | tr A-Z a-z).spef; \
	  cp $(SIGNOFF_PARASITICS)/$$corner.spef $$target || exit 1; \
	  echo "views: $$target from $(SIGNOFF_PARASITICS)/$$corner.spef"; \
	done

$(CORNER_SPEFS):
	@echo "views: $@ comes from sign-off's extraction, so make signoff must run first" >&2; exit 1

VIEWS_ENV = $(LAYOUT_ENV) LAYOUT_DIR=$(FINAL_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEWS_SDC=$(VIEWS_SDC) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) \
            TYPICAL_LIB_FILES="$(TYPICAL_CELL_LIBS) $(MACRO_LIBS)" PHYSICAL_CELLS="$(PHYSICAL_CELLS)"

$(VIEWS_DIR)/views.sha: FORCE $(FINAL_DIR)/eco.odb $(FINAL_DIR)/$(TOP).gds $(CORNER_SPEFS)
	$(call stamp,flow/views.tcl $(VIEWS_SDC) $(FINAL_DIR)/eco.odb $(FINAL_DIR)/$(TOP).gds $(CORNER_SPEFS) \
	  $(SDC_FILES) $(FAST_VIEWS) $(TYPICAL_CELL_LIBS),$(call settings_of,$(VIEW_SETTINGS)))

# The last session reads every view back and fails on a view that does not.
$(VIEW_FILES) &: $(VIEWS_DIR)/views.sha
	cp $(FINAL_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).gds
	@for view in $(VIEW_SESSIONS); do \
	  echo "views: $$view, log in $(VIEWS_DIR)/$$view.log"; \
	  VIEW=$$view $(VIEWS_ENV) $(PNR) flow/views.tcl > $(VIEWS_DIR)/$$view.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/$$view.log; exit 1; }; \
	done
	@grep -h '^views:' $(VIEWS_DIR)/check.log

views: $(VIEW_FILES)

# Views at a parent level
# A parent that holds one fbcd reads the abstract and each corner's model in
# the router's tool and in the timer. Their port figures must match those of
# the routed block, timed with sign-off's SPEF of the same corner, from
# which the models were written.
VIEWS_CHECK_DIR ?= $(BUILD)/views_check
PARENT_TOP := $(TOP)_parent
PARENT_NETLIST := tests/cases/$(PARENT_TOP).v
PARENT_SDC := tests/cases/$(PARENT_TOP).sdc
VIEWS_CHECK_PORTS := req_* tex_* axi_*
VIEWS_CHECK_PINS := req_valid req_data[0] tex_ready req_ready tex_valid tex_data[0] \
                    axi_rvalid axi_rdata[0] axi_arvalid axi_araddr[39]
# Tables interpolated between the slews and loads at which the model was
# written, and one derate over each output arc where the block derates
# every stage, leave well under a picosecond.
VIEWS_CHECK_TOLERANCE := 1.0
views_check_libs_ss = $(CELL_LIBS) $(MACRO_LIBS)
views_check_libs_tt = $(TYPICAL_CELL_LIBS) $(MACRO_LIBS)
views_check_libs_ff = $(FAST_CELL_LIBS) $(MACRO_LIBS)

VIEWS_CHECK_ENV = PORTS="$(VIEWS_CHECK_PORTS)" DATABASE=$(FINAL_DIR)/eco.odb VIEWS_SDC=$(VIEWS_SDC) \
                  TECH_LEF=$(TECH_LEF) PARENT_TOP=$(PARENT_TOP) PARENT_NETLIST=$(PARENT_NETLIST) \
                  PARENT_SDC=$(PARENT_SDC)

# Usage in a recipe: $(call views_check_session,NAME,COMMAND,SETTINGS)
define views_check_session
@echo "views check: $(1), log in $(VIEWS_CHECK_DIR)/$(1).log"
@$(VIEWS_CHECK_ENV) $(3) FIGURES=$(VIEWS_CHECK_DIR)/$(1).tsv $(2) flow/views_check.tcl \
  > $(VIEWS_CHECK_DIR)/$(1).log 2>&1 || { tail -20 $(VIEWS_CHECK_DIR)/$(1).log; exit 1; }
endef

views-check: views-check-ss views-check-tt views-check-ff
	python3 flow/views_check.py --folder $(VIEWS_CHECK_DIR) --corners ss tt ff --pins $(VIEWS_CHECK_PINS) \
	  --tolerance $(VIEWS_CHECK_TOLERANCE) --report $(VIEWS_CHECK_DIR)/views_check.rpt

views-check-%: FORCE $(VIEW_FILES) $(VIEWS_DIR)/$(TOP)_%.spef
	@mkdir -p $(VIEWS_CHECK_DIR)
	@rm -f $(VIEWS_CHECK_DIR)/*_$*.tsv $(VIEWS_CHECK_DIR)/views_check.rpt
	$(call views_check_session,block_$*,$(PNR),SOURCE=block LIB_FILES="$(views_check_libs_$*)" SPEF=$(VIEWS_DIR)/$(TOP)_$*.spef)
	$(call views_check_session,router_$*,$(PNR),SOURCE=model BLOCK_LEF=$(VIEWS_DIR)/$(TOP).lef MODEL_LIB=$(VIEWS_DIR)/$(TOP)_$*.lib)
	$(call views_check_session,timer_$*,$(STA),SOURCE=model MODEL_LIB=$(VIEWS_DIR)/$(TOP)_$*.lib)
	@grep -h '^views check: u_\|^views check: its' $(VIEWS_CHECK_DIR)/router_$*.log

# Decoder loop against its one-cycle requirement, at SS on sign-off's SPEF
LOOP_DIR ?= $(BUILD)/loop

loop-slack: $(FINAL_DIR)/eco.odb $(VIEWS_DIR)/$(TOP)_ss.spef
	@mkdir -p $(LOOP_DIR)
	@DATABASE=$(FINAL_DIR)/eco.odb SPEF=$(VIEWS_DIR)/$(TOP)_ss.spef SDC_FILE=$(FUNC_SDC) \
	  LIB_FILES="$(CELL_LIBS) $(MACRO_LIBS)" $(PNR) flow/loop_slack.tcl > $(LOOP_DIR)/loop_slack.rpt 2>&1 \
	  || { tail -20 $(LOOP_DIR)/loop_slack.rpt; exit 1; }
	@grep '^loop:' $(LOOP_DIR)/loop_slack.rpt

.PHONY: views corner-spef views-check loop-slack
