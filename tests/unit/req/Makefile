# Unit test of the request unit at the smallest, planned and largest queue depth

ROOT      := ../../..
BUILD     ?= $(ROOT)/build/unit/req
SEED      ?= 1
VERILATOR ?= verilator

SOURCES := tb_req.sv \
           $(ROOT)/rtl/fbcd_req.sv $(ROOT)/rtl/fbcd_cfg.sv $(ROOT)/rtl/fbcd_tbuf.sv \
           $(ROOT)/rtl/fbcd_rf128.sv $(ROOT)/rtl/fbcd_clock_gate.sv \
           $(ROOT)/models/macros/fakeregfile_128x64.sv $(ROOT)/models/cells/ICGx1_ASAP7_75t_R.sv

# the testbench's own code is not held to the RTL's lint rules
FLAGS := --binary --timing --assert -j 4 --timescale 1ns/100ps \
         --x-initial unique --x-assign unique \
         -Wno-fatal -Wno-WIDTH -Wno-UNUSED -Wno-MULTIDRIVEN -Wno-ZERODLY

DEPTHS := 256 320 384
ILLEGAL_DEPTHS := 224 300 416

.PHONY: run illegal clean

run: $(foreach d,$(DEPTHS),$(BUILD)/depth$(d)/Vtb_req) illegal
	@for d in $(DEPTHS); do \
	  $(BUILD)/depth$$d/Vtb_req +verilator+seed+$(SEED) +verilator+rand+reset+2 > $(BUILD)/depth$$d.log 2>&1; \
	  echo "depth $$d:"; \
	  grep -E '^(PASS|FAIL|ERROR|\[)|requests taken|hit latency|refilled|write stage|%Error' $(BUILD)/depth$$d.log || tail -3 $(BUILD)/depth$$d.log; \
	  grep -q '^PASS' $(BUILD)/depth$$d.log || exit 1; \
	done

# A depth outside 256 to 384 in steps of 32 must stop the elaboration.
illegal:
	@mkdir -p $(BUILD)
	@for d in $(ILLEGAL_DEPTHS); do \
	  if $(VERILATOR) --lint-only --timescale 1ns/100ps -Wno-lint -Wno-style -GDEPTH=$$d \
	       --top-module tb_req $(SOURCES) > $(BUILD)/illegal$$d.log 2>&1; then \
	    echo "depth $$d: elaborated, but it is not a legal depth"; exit 1; \
	  fi; \
	  grep -q "REQUEST_QUEUE_DEPTH is" $(BUILD)/illegal$$d.log || { tail -3 $(BUILD)/illegal$$d.log; exit 1; }; \
	  echo "depth $$d: refused"; \
	done

$(BUILD)/depth%/Vtb_req: $(SOURCES)
	@mkdir -p $(BUILD)
	$(VERILATOR) $(FLAGS) -GDEPTH=$* --top-module tb_req \
	  -Mdir $(BUILD)/depth$* $(SOURCES) > $(BUILD)/build$*.log 2>&1 || { tail -20 $(BUILD)/build$*.log; exit 1; }

clean:
	rm -rf $(BUILD)
