# Not included: make at release 1.6's commit b5d22fd runs these targets.

# Release 1.6's sources, in which every configuration packet waits for the
# fetch unit's empty ring: a copy of release 1.5's with the patches below
# applied, in this order. The second metal-only ECO, which made 1.6's
# database, is kept in flow/eco_1_6.mk.

RELEASE_1_6_DIR := $(BUILD)/fbcd_1_6
RELEASE_1_6_SOURCES := $(RELEASE_1_6_DIR)/src
RELEASE_1_6_PATCHES := $(wildcard eco/rtl_1_6.patch eco/tb_1_6.patch eco/model_1_6.patch)

$(RELEASE_1_6_DIR)/sources.sha: FORCE $(RELEASE_1_5_SOURCES)/applied
	$(call stamp,$(RELEASE_1_6_PATCHES) $(shell find $(RELEASE_1_5_SOURCES) -type f -not -name applied | sort),$(RELEASE_1_6_PATCHES))

$(RELEASE_1_6_SOURCES)/applied: $(RELEASE_1_6_DIR)/sources.sha
	rm -rf $(RELEASE_1_6_SOURCES) && mkdir -p $(RELEASE_1_6_DIR)
	cp -r $(RELEASE_1_5_SOURCES) $(RELEASE_1_6_SOURCES) && rm -f $(RELEASE_1_6_SOURCES)/applied
	for patch in $(RELEASE_1_6_PATCHES); do \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(RELEASE_1_6_SOURCES) -i $(CURDIR)/$$patch || exit 1; \
	done
	@echo "$(RELEASE_1_6_PATCHES)" > $@

release-1.6-sources: $(RELEASE_1_6_SOURCES)/applied

.PHONY: release-1.6-sources
