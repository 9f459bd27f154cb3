# Unit test of fetch, staging, the AXI master and dispatch, for 3, 4 and 5 lanes

ROOT      := ../../..
BUILD     ?= $(ROOT)/build/unit/fetch
SEED      ?= 1
RUN_US    ?= 300
VERILATOR ?= verilator

SOURCES := fetch_tb_pkg.sv axi_memory.sv lane_model.sv fetch_tb.sv \
           $(ROOT)/rtl/fbcd_fetch.sv $(ROOT)/rtl/fbcd_stage.sv \
           $(ROOT)/rtl/fbcd_axi.sv $(ROOT)/rtl/fbcd_dispatch.sv \
           $(ROOT)/rtl/fbcd_sync.sv $(ROOT)/rtl/fbcd_reset_sync.sv \
           $(ROOT)/rtl/fbcd_rf128.sv $(ROOT)/models/macros/fakeregfile_128x64.sv

# the testbench's own code is not held to the RTL's lint rules
FLAGS := --binary --timing --assert -j 4 --timescale 1ps/1ps \
         --x-initial unique --x-assign unique \
         -Wno-fatal -Wno-WIDTH -Wno-UNUSED -Wno-MULTIDRIVEN -Wno-ZERODLY

LANES := 3 4 5

.PHONY: run throughput clean

run: $(foreach n,$(LANES),$(BUILD)/lanes$(n)/Vfetch_tb)
	@for n in $(LANES); do \
	  $(BUILD)/lanes$$n/Vfetch_tb +verilator+seed+$(SEED) +verilator+rand+reset+2 > $(BUILD)/lanes$$n.log 2>&1; \
	  grep -E '^(fetch unit|PASS|FAIL)' $(BUILD)/lanes$$n.log || tail -3 $(BUILD)/lanes$$n.log; \
	  grep -q '^PASS' $(BUILD)/lanes$$n.log || exit 1; \
	done

throughput: $(BUILD)/lanes4/Vfetch_tb
	@$(BUILD)/lanes4/Vfetch_tb +verilator+seed+$(SEED) +throughput > $(BUILD)/throughput.log 2>&1; \
	grep -E '^(fetch unit|PASS|FAIL)' $(BUILD)/throughput.log; \
	grep -q '^PASS' $(BUILD)/throughput.log

$(BUILD)/lanes%/Vfetch_tb: $(SOURCES)
	@mkdir -p $(BUILD)
	$(VERILATOR) $(FLAGS) -GNUM_DECODERS=$* -GRUN_US=$(RUN_US) --top-module fetch_tb \
	  -Mdir $(BUILD)/lanes$* $(SOURCES) > $(BUILD)/build$*.log 2>&1 || { tail -20 $(BUILD)/build$*.log; exit 1; }

clean:
	rm -rf $(BUILD)
