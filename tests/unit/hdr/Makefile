# Unit test of the header cache against its model of the sets

ROOT      := ../../..
BUILD     ?= $(ROOT)/build/unit/hdr
SEED      ?= 1
VERILATOR ?= verilator

SOURCES := tb_hdr.sv \
           $(ROOT)/rtl/fbcd_hdr.sv $(ROOT)/rtl/fbcd_tag_ram.sv $(ROOT)/rtl/fbcd_rf64.sv \
           $(ROOT)/rtl/fbcd_fifo.sv $(ROOT)/models/macros/fakeram7_64x28.sv \
           $(ROOT)/models/macros/fakeregfile_64x64.sv

# the testbench's own code is not held to the RTL's lint rules
FLAGS := --binary --timing --assert -j 4 --timescale 1ps/1ps \
         --x-initial unique --x-assign unique \
         -Wno-fatal -Wno-WIDTH -Wno-UNUSED -Wno-ZERODLY

.PHONY: run clean

run: $(BUILD)/Vtb_hdr
	@$(BUILD)/Vtb_hdr +verilator+seed+$(SEED) +verilator+rand+reset+2 > $(BUILD)/run.log 2>&1; \
	grep -E '^(ERROR|[0-9]+ lookups|PASS|FAIL)' $(BUILD)/run.log || tail -3 $(BUILD)/run.log; \
	grep -q '^PASS' $(BUILD)/run.log

$(BUILD)/Vtb_hdr: $(SOURCES)
	@mkdir -p $(BUILD)
	$(VERILATOR) $(FLAGS) --top-module tb_hdr -Mdir $(BUILD) $(SOURCES) > $(BUILD)/build.log 2>&1 \
	  || { tail -20 $(BUILD)/build.log; exit 1; }

clean:
	rm -rf $(BUILD)
