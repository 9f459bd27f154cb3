# Release bench at three and five decoder lanes, included by the Makefile.
# LANES_SOURCES names the source copy whose RTL and bench are run. The bench
# never sets the design's parameters, so each lane count gets a copy of the
# RTL whose NUM_DECODERS default is that count, and the bench's own
# parameter is set to match.

LANES_SOURCES ?= $(BUILD)/fbcd_1_7/src
LANES_DIR := $(BUILD)/lanes
LANES_COUNTS := 3 5
LANES_PERIOD_NS := 1.0
LANES_CASES := badlen,boundary,modes,ratio2,surplus,ways,widths,chunks,unequal,pages
LANES_RUNS := +test=lane_tail;+test=cases +cases=$(LANES_CASES);+test=traffic +seed=1

# A run passes on exit 0 with BENCH PASS as its last line and no failed assertion in its log.
lanes:
	@test -f $(LANES_SOURCES)/tb/files.f || { echo "lanes: no bench in $(LANES_SOURCES), set LANES_SOURCES to a source copy" >&2; exit 1; }
	@mkdir -p $(LANES_DIR)
	@runs='$(LANES_RUNS)'; passed=0; failed=0; \
	for lanes in $(LANES_COUNTS); do \
	  rtl=$(LANES_DIR)/rtl$$lanes; rm -rf $$rtl && cp -r $(LANES_SOURCES)/rtl $$rtl; \
	  sed -i 's/^\(  parameter int NUM_DECODERS = \)4,$$/\1'$$lanes',/' $$rtl/fbcd.sv; \
	  grep -q "^  parameter int NUM_DECODERS = $$lanes,$$" $$rtl/fbcd.sv || \
	    { echo "lanes: cannot set NUM_DECODERS to $$lanes in $$rtl/fbcd.sv" >&2; exit 1; }; \
	  files="$$(sed -e '/^\/\//d' -e "s|^rtl/|$$rtl/|" -e 's|^tb/|$(LANES_SOURCES)/tb/|' $(LANES_SOURCES)/tb/files.f)"; \
	  run=0; IFS=';'; \
	  for words in $$runs; do \
	    unset IFS; run=$$((run + 1)); log=$(LANES_DIR)/lanes$${lanes}_run$$run.log; \
	    if $(SIM) --top fbcd_tb --seed 1 $(call SIM_PARAMETER,NUM_DECODERS,$$lanes) $$files $$words \
	         +period_ns=$(LANES_PERIOD_NS) > $$log 2>&1 \
	       && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -qF '$(SIM_ASSERT_FAILED)' $$log; then \
	      passed=$$((passed + 1)); echo "lanes $$lanes ($$words): passed"; \
	    else \
	      failed=$$((failed + 1)); echo "lanes $$lanes ($$words): FAILED, see $$log"; \
	    fi; \
	  done; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -gt 0

.PHONY: lanes
