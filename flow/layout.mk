# Layout stages of fbcd, included by the Makefile

THREADS ?= 8
LAYOUT_DIR := $(BUILD)/layout
LAYOUT_NETLIST ?= $(NETLIST)
LAYOUT_SDC ?= $(FUNC_SDC)

# Floorplan
CORE_UTILIZATION := 50
DIE_ASPECT := 1.5
MACRO_HALO := 2.0
TAP_CELL := TAPCELL_ASAP7_75t_R
TAP_DISTANCE := 25
PIN_LAYER_HORIZONTAL := M4
PIN_LAYER_VERTICAL := M5

# Power grid
# The M5 pitch sets the span of the M1 and M2 rails, which carry most of the
# static drop.
PDN_M5_PITCH := 5.4
PDN_M7_PITCH := 10
PDN_FEED_PITCH := 20

# Scan
SCAN_CHAINS := 8
SCAN_ENABLE_BUFFER := BUFx4_ASAP7_75t_R

# Cells kept out of repair: the small and the sequential ones, and SLVT,
# which only the clock tree takes for now
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* ICG* DHL* DLL*
PLACE_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL

# Placement
PLACE_DENSITY := 0.60
MIN_ROUTING_LAYER := M2
MIN_CLOCK_ROUTING_LAYER := M4
MAX_ROUTING_LAYER := M7
LOOP_REGISTERS := gen_lane?0?.u_lane.u_recon.gen_channel?*?.u_channel.value?0?*

# Trial clock tree
CTS_TAP_PITCH := 40
CTS_SPINE_BUFFER := BUFx12f_ASAP7_75t_SL
CTS_BUFFERS := BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
CTS_MAX_SKEW := 55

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
LAYOUT_VIEWS := $(TECH_LEF) $(SET_RC_TCL) $(MAKE_TRACKS) $(CELL_LEFS) $(MACRO_LEFS) $(CELL_LIBS) $(MACRO_LIBS)

FLOORPLAN_SETTINGS := CORE_UTILIZATION DIE_ASPECT MACRO_HALO TAP_CELL TAP_DISTANCE \
                      PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL SCAN_CHAINS
PDN_SETTINGS := MACRO_HALO PDN_M5_PITCH PDN_M7_PITCH PDN_FEED_PITCH
SCAN_SETTINGS := SCAN_CHAINS SCAN_ENABLE_BUFFER PLACE_DENSITY
PLACE_SETTINGS := PLACE_DONT_USE PLACE_DENSITY MIN_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER MAX_ROUTING_LAYER LOOP_REGISTERS
CTS_SETTINGS := DONT_USE CTS_TAP_PITCH CTS_SPINE_BUFFER CTS_BUFFERS CTS_MAX_SKEW
LAYOUT_SETTINGS := $(sort $(FLOORPLAN_SETTINGS) $(PDN_SETTINGS) $(SCAN_SETTINGS) $(PLACE_SETTINGS) $(CTS_SETTINGS))
settings_of = $(foreach name,$(1),$(name)=$($(name)))

# The scripts read their inputs and settings from the environment.
LAYOUT_ENV = DESIGN=$(TOP) LAYOUT_DIR=$(LAYOUT_DIR) NETLIST=$(LAYOUT_NETLIST) SDC_FILE=$(LAYOUT_SDC) \
             TECH_LEF=$(TECH_LEF) SET_RC_TCL=$(SET_RC_TCL) MAKE_TRACKS=$(MAKE_TRACKS) \
             CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" LIB_FILES="$(CELL_LIBS) $(MACRO_LIBS)" \
             $(foreach name,$(LAYOUT_SETTINGS),$(name)="$($(name))")

# Usage in a recipe: $(call run_stage,NAME)
define run_stage
@echo "layout: $(1), log in $(LAYOUT_DIR)/$(1).log"
@$(LAYOUT_ENV) $(PNR) flow/$(1).tcl > $(LAYOUT_DIR)/$(1).log 2>&1 || { tail -40 $(LAYOUT_DIR)/$(1).log; exit 1; }
endef

# Stamps
# Each stage reads the database of the one before, and reruns when the hash
# of its scripts, views, previous database or settings changes.
$(LAYOUT_DIR)/floorplan.sha: FORCE $(LAYOUT_NETLIST) $(TECH_LEF)
	$(call stamp,flow/floorplan.tcl $(LAYOUT_NETLIST) $(LAYOUT_VIEWS),$(call settings_of,$(FLOORPLAN_SETTINGS)))

$(LAYOUT_DIR)/pdn.sha: FORCE $(LAYOUT_DIR)/floorplan.odb
	$(call stamp,flow/pdn.tcl $(LAYOUT_DIR)/floorplan.odb,$(call settings_of,$(PDN_SETTINGS)))

$(LAYOUT_DIR)/scan.sha: FORCE $(LAYOUT_DIR)/pdn.odb
	$(call stamp,flow/scan.tcl $(LAYOUT_DIR)/pdn.odb $(LAYOUT_VIEWS),$(call settings_of,$(SCAN_SETTINGS)))

$(LAYOUT_DIR)/place.sha: FORCE $(LAYOUT_DIR)/scan.odb $(LAYOUT_SDC)
	$(call stamp,flow/place.tcl $(LAYOUT_DIR)/scan.odb $(LAYOUT_SDC) $(SDC_FILES) $(LAYOUT_VIEWS),$(call settings_of,$(PLACE_SETTINGS)))

$(LAYOUT_DIR)/cts_trial.sha: FORCE $(LAYOUT_DIR)/place.odb
	$(call stamp,flow/cts_trial.tcl $(LAYOUT_DIR)/place.odb $(LAYOUT_SDC) $(SDC_FILES) $(LAYOUT_VIEWS),$(call settings_of,$(CTS_SETTINGS)))

$(LAYOUT_DIR)/picture.sha: FORCE $(LAYOUT_DIR)/place.odb
	$(call stamp,flow/place.tcl $(LAYOUT_DIR)/place.def,)

# Stages
$(LAYOUT_DIR)/floorplan.odb: $(LAYOUT_DIR)/floorplan.sha
	$(call run_stage,floorplan)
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

# The router's tool draws nothing, so the picture is drawn by OpenROAD.
$(LAYOUT_DIR)/place.png: $(LAYOUT_DIR)/picture.sha
	$(if $(OPENROAD),,$(error tools/tools.mk names no OPENROAD to draw the layout picture))
	@echo "layout: picture $@"
	@LAYOUT_PICTURE=$@ QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) $(OPENROAD) flow/place.tcl \
	  > $(LAYOUT_DIR)/picture.log 2>&1 || { tail -20 $(LAYOUT_DIR)/picture.log; exit 1; }

floorplan: $(LAYOUT_DIR)/floorplan.odb
pdn: $(LAYOUT_DIR)/pdn.odb
scan: $(LAYOUT_DIR)/scan.odb
place: $(LAYOUT_DIR)/place.odb
cts_trial: $(LAYOUT_DIR)/cts_trial.odb
picture: $(LAYOUT_DIR)/place.png

# Floorplan and scan targets of the placed design
check-floorplan: $(LAYOUT_DIR)/place.odb
	python3 flow/check_floorplan.py --settings flow/layout.mk --def $(LAYOUT_DIR)/place.def \
	  --scan-def $(LAYOUT_DIR)/scan.def --chains $(LAYOUT_DIR)/scan_chains.txt \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS))

layout: place picture cts_trial check-floorplan

EARLY_INPUT := $(LAYOUT_DIR)/place.def

.PHONY: floorplan pdn scan place cts_trial picture check-floorplan layout
