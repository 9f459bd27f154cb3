# Not included: make at release 1.6's commit b5d22fd runs these targets.

# Release 1.5's sources, the FENCE register: a copy of release 1.4's with the
# patches below applied, in this order. Release 1.6's copy is made from this
# one. The metal-only ECO that made 1.5's database is kept in
# flow/eco_1_5.mk.

RELEASE_1_5_DIR := $(BUILD)/fbcd_1_5
RELEASE_1_5_SOURCES := $(RELEASE_1_5_DIR)/src
RELEASE_1_5_PATCHES := $(wildcard eco/rtl_1_5.patch eco/tb_1_5.patch eco/model_1_5.patch)

$(RELEASE_1_5_DIR)/sources.sha: FORCE $(RELEASE_1_4_SOURCES)/applied
	$(call stamp,$(RELEASE_1_5_PATCHES) $(shell find $(RELEASE_1_4_SOURCES) -type f -not -name applied | sort),$(RELEASE_1_5_PATCHES))

$(RELEASE_1_5_SOURCES)/applied: $(RELEASE_1_5_DIR)/sources.sha
	rm -rf $(RELEASE_1_5_SOURCES) && mkdir -p $(RELEASE_1_5_DIR)
	cp -r $(RELEASE_1_4_SOURCES) $(RELEASE_1_5_SOURCES) && rm -f $(RELEASE_1_5_SOURCES)/applied
	for patch in $(RELEASE_1_5_PATCHES); do \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(RELEASE_1_5_SOURCES) -i $(CURDIR)/$$patch || exit 1; \
	done
	@echo "$(RELEASE_1_5_PATCHES)" > $@

release-1.5-sources: $(RELEASE_1_5_SOURCES)/applied

.PHONY: release-1.5-sources

# Listed miss: the fence behind a surplus tile held to an idle AXI port
# (design review, F1). Release 1.5 fails it, so it is not in the bench list.
RELEASE_1_5_DESIGN := eco/design_1_5.json
RELEASE_1_5_FILES = $(shell python3 -c 'import json; d = json.load(open("$(RELEASE_1_5_DESIGN)")); print(" ".join(d["files"] + d["bench"]["files"]))')

fence-strict: $(RELEASE_1_5_SOURCES)/applied
	@mkdir -p $(RELEASE_1_5_DIR)/fence_strict
	@$(SIM) --top fbcd_tb --seed 1 $(MODEL_FILES) $(RELEASE_1_5_FILES) +test=directed +fence_strict +period_ns=1.0 \
	  > $(RELEASE_1_5_DIR)/fence_strict/directed.log 2>&1; \
	verdict="$$(tail -n 1 $(RELEASE_1_5_DIR)/fence_strict/directed.log)"; \
	echo "fence-strict: $$verdict"; test "$$verdict" = "BENCH PASS"

.PHONY: fence-strict
