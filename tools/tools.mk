# Tool commands for the fbcd flow, included by the Makefile

SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
PNR = laypnr -exit -no_init -threads $(THREADS)
# laypnr draws no picture, so OpenROAD draws the layout's. Labels are drawn
# only in its GUI, which runs without a display under QT_QPA_PLATFORM=offscreen.
OPENROAD = openroad -exit -no_init -threads $(THREADS)
OPENROAD_GUI = openroad -gui -exit -no_init -threads $(THREADS)
# OpenSTA reads the timing models at a parent level beside laypnr.
STA = sta -exit -no_init -no_splash -threads $(THREADS)
SIM = poppy sim
# A parameter of the simulated top, as $(call SIM_PARAMETER,NAME,VALUE)
SIM_PARAMETER = -G$(1)=$(2)
# What the simulator prints for a failed assertion, as a fixed string for grep -F
SIM_ASSERT_FAILED = [ProcAssertFail]
EQUIV = eqcheck
LINT = gatesyn lint --rules chip

# Synthesis
SYNTH_DIR = $(BUILD)/synth
SYNTH_INPUTS = $(RTL_FILES) $(SYNTH_SCRIPT) tools/tools.mk $(SDC_FILES) $(TECH_LEF) $(SET_RC_TCL)

$(SYNTH_DIR)/inputs.sha: FORCE $(TECH_LEF)
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_VT) $(SYNTH_PARAMETERS) $(shell $(SYNTH) --version))

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages
	FLOW_HOME=$(FLOW_HOME) SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC="$(FUNC_SDC) $(IMPLEMENTATION_SDC)" RTL_FILES="$(RTL_FILES)" \
	TECH_LEF=$(TECH_LEF) SET_RC_TCL=$(SET_RC_TCL) SYNTH_VT="$(SYNTH_VT)" \
	SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" THREADS=$(THREADS) \
	$(SYNTH) $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|FLOW-046' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/units.rpt
	@! grep -F 'SDC-002] constraints/' $(SYNTH_DIR)/synth.log || \
	  { echo "synth: constraints above match nothing or cannot run" >&2; exit 1; }

# Lint of the RTL, with the macros' and the clock gate's models trusted as given
lint-rules:
	$(LINT) --top $(TOP) $(addprefix --ours ,$(MODEL_FILES)) $(RTL_FILES)

.PHONY: lint-rules
