# Own checks that run the router's tool or the simulator, included by the Makefile
# Each writes one result line into $(CHECK_DIR)/results. Its inputs are read
# as they lie in build/ and are never rebuilt here, so a missing one fails.

CHECK_DIR := $(BUILD)/checks
CHECK_THREADS := 4
CHECK_TIMEOUT_S := 1800

check-clock-tree check-scan-shift check-xprop: THREADS = $(CHECK_THREADS)
clock-tree-%: THREADS = $(CHECK_THREADS)

# Clock tree
# The latest database with a tree: the release's final one, else after the
# ECO, routed, the real tree, else the trial.
# Each corner is timed in a session of its own, with the kit's views of
# that corner and the macros' typical ones.
CLOCK_DATABASE ?= $(firstword $(wildcard $(FINAL_DIR)/eco.odb $(addprefix $(LAYOUT_DIR)/,eco.odb route.odb cts.odb)) \
                    $(LAYOUT_DIR)/cts_trial.odb)
CLOCK_CORNERS := SS TT FF
CLOCK_SPEF_DIR := $(BUILD)/signoff/$(SIGNOFF_NAME)/parasitics
# The kit has two SIMPLE views at FF, and the dated names take the set that
# sign-off reads at every corner.
CORNER_VIEWS := AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SEQ_%_220123.lib SIMPLE_%_211120.lib.gz
corner_libs = $(foreach vt,$(LAYOUT_VT),$(foreach view,$(CORNER_VIEWS),\
                $(KIT)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt)VT_$(1)_nldm,$(view)))) $(MACRO_LIBS)

check-clock-tree: $(addprefix clock-tree-,$(CLOCK_CORNERS))
	@mkdir -p $(CHECK_DIR)/results
	-@python3 checks/clock_tree.py --folder $(CHECK_DIR)/clock_tree --corners $(CLOCK_CORNERS) \
	  --result $(CHECK_DIR)/results/clock_tree.txt

clock-tree-%: FORCE
	@mkdir -p $(CHECK_DIR)/clock_tree
	@rm -f $(CHECK_DIR)/clock_tree/$*.rpt $(CHECK_DIR)/clock_tree/$*.status
	@DATABASE=$(CLOCK_DATABASE) CORNER=$* LIB_FILES="$(call corner_libs,$*)" SDC_FILE=$(FUNC_SDC) \
	  SET_RC_TCL=$(SET_RC_TCL) RCX_RULES=$(KIT)/rcx_patterns.rules SPEF=$(CLOCK_SPEF_DIR)/$*.spef \
	  REPORT=$(CHECK_DIR)/clock_tree/$*.rpt timeout $(CHECK_TIMEOUT_S) $(PNR) checks/clock_tree.tcl \
	  > $(CHECK_DIR)/clock_tree/$*.log 2>&1; echo $$? > $(CHECK_DIR)/clock_tree/$*.status

# Scan shift
# The stitched netlist is written from the latest database that has one.
SCAN_DATABASE ?= $(firstword $(wildcard $(FINAL_DIR)/eco.odb $(addprefix $(LAYOUT_DIR)/,eco.odb route.odb cts.odb place.odb)) \
                   $(LAYOUT_DIR)/scan.odb)
SCAN_WORK := $(CHECK_DIR)/scan_shift

check-scan-shift: FORCE
	@mkdir -p $(SCAN_WORK) $(CHECK_DIR)/results
	@rm -f $(SCAN_WORK)/$(TOP).v
	@DATABASE=$(SCAN_DATABASE) PHYSICAL_CELLS="$(TAP_CELL)" NETLIST_FILE=$(SCAN_WORK)/$(TOP).v \
	  timeout $(CHECK_TIMEOUT_S) $(PNR) flow/write_netlist.tcl > $(SCAN_WORK)/netlist.log 2>&1 \
	  || { echo "scan_shift: no netlist from $(SCAN_DATABASE), see $(SCAN_WORK)/netlist.log"; rm -f $(SCAN_WORK)/$(TOP).v; }
	-@python3 checks/scan_shift.py --netlist $(SCAN_WORK)/$(TOP).v --database $(notdir $(SCAN_DATABASE)) \
	  --chains $(dir $(SCAN_DATABASE))scan_chains.txt --kit-models $(KIT)/verilog/stdcell \
	  $(foreach vt,$(LAYOUT_VT),--liberty $(KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_TT_nldm_220123.lib) \
	  $(addprefix --model ,$(MODEL_FILES)) --testbench tests/scan/fbcd_scan_tb.sv --work $(SCAN_WORK) \
	  --threads $(CHECK_THREADS) --timeout $(CHECK_TIMEOUT_S) --result $(CHECK_DIR)/results/scan_shift.txt

# Four-state simulation after reset
XPROP_WORK := $(CHECK_DIR)/xprop

check-xprop: FORCE
	@rm -rf $(XPROP_WORK) && mkdir -p $(XPROP_WORK) $(CHECK_DIR)/results
	@printf '%s\n' $(MODEL_FILES) $(FINAL_RTL_FILES) tests/xprop/fbcd_xprop_tb.sv > $(XPROP_WORK)/files.f
	@timeout $(CHECK_TIMEOUT_S) $(SIM) -f $(XPROP_WORK)/files.f --top fbcd_xprop_tb --seed 1 --threads $(CHECK_THREADS) \
	  > $(XPROP_WORK)/sim.log 2>&1; echo $$? > $(XPROP_WORK)/status
	-@python3 checks/xprop.py --log $(XPROP_WORK)/sim.log --status $(XPROP_WORK)/status \
	  --result $(CHECK_DIR)/results/xprop.txt

.PHONY: check-clock-tree check-scan-shift check-xprop
