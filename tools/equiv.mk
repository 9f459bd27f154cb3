# Equivalence of the placed netlist with the RTL, included by the Makefile

EQUIV_DIR := $(BUILD)/equiv
EQUIV_NETLIST ?= $(EQUIV_DIR)/placed/$(TOP).v
EQUIV_LIBS := $(CELL_LIBS) $(MACRO_LIBS)
EQUIV_CLOCKS := $(call read_design," ".join(clock["port"] for clock in d["clocks"]))
EQUIV_WALL_S := 240

# Functional mode
# Shift and the reset bypass are held off, and the scan outputs, which the RTL
# ties to 0 and the layout stitches, are left out of both designs.
EQUIV_HOLD := scan_en scan_mode
EQUIV_SCAN_OUTPUTS := scan_out

# Placed netlist
$(EQUIV_DIR)/placed/$(TOP).v: $(LAYOUT_DIR)/place.odb flow/write_netlist.tcl
	@mkdir -p $(@D)
	@DATABASE=$< PHYSICAL_CELLS="$(TAP_CELL)" NETLIST_FILE=$@ $(PNR) flow/write_netlist.tcl \
	  > $(EQUIV_DIR)/write_netlist.log 2>&1 || { tail -20 $(EQUIV_DIR)/write_netlist.log; rm -f $@; exit 1; }

# Reference
$(EQUIV_DIR)/reference/$(TOP).v: $(RTL_FILES) $(EQUIV_LIBS) Makefile tools/equiv.mk
	@mkdir -p $(@D)
	@$(SYNTH) ref --top $(TOP) $(addprefix -G ,$(SYNTH_PARAMETERS)) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) --threads $(THREADS) \
	  --findings $(@D)/findings.txt -o $@ $(RTL_FILES) \
	  > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; rm -f $@; exit 1; }

# Check
# The checker refuses a path through a symbolic link, and inputs in its own
# folder, so it runs in the real folder of the build with every input one
# folder below. The job, the netlist copy and the stages are written anew on
# each run, so that no earlier input can stand in for the current one.
equiv: $(EQUIV_NETLIST) $(EQUIV_DIR)/reference/$(TOP).v $(NETLIST)
	@folder=$$(realpath -e $(EQUIV_DIR)) || exit 1; \
	rm -rf $$folder/functional $$folder/stages $$folder/job.yaml $$folder/report.json \
	  $$folder/equiv.log $$folder/check.log; \
	cp -r $(SYNTH_DIR)/stages $$folder/stages || exit 1; \
	python3 tools/equiv_job.py --top $(TOP) --folder $$folder --netlist $(EQUIV_NETLIST) \
	  --copy functional/$(TOP).v --reference reference/$(TOP).v --hints stages \
	  $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --clock ,$(EQUIV_CLOCKS)) \
	  $(addprefix --hold ,$(EQUIV_HOLD)) $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) \
	  --threads $(THREADS) --wall $(EQUIV_WALL_S) --job job.yaml || exit 1; \
	echo "equiv: $(EQUIV_NETLIST) against the RTL, log in $(EQUIV_DIR)/check.log"; \
	cd $$folder || exit 1; \
	start=$$(date +%s); \
	$(EQUIV) --config job.yaml > check.log 2>&1; status=$$?; \
	grep -h 'Verdict' check.log || tail -20 check.log; \
	echo "equiv: exit $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status

.PHONY: equiv
