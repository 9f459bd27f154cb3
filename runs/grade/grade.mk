# Timing of the routed compact layout at faster core clocks, read after the
# top Makefile:
#   make -f Makefile -f runs/grade/grade.mk grade GRADE_LAYOUT=... GRADE_SPEF=...

STA_DIR := $(BUILD)/grade/sta
GRADE_LAYOUT ?= $(BUILD)/compact/layout
GRADE_SPEF ?= $(BUILD)/signoff/fbcd_compact/parasitics/SS.spef
GRADE_THREADS := 4

# Runs by name: the release constraints at 1,176 ps, then 900, 950, 1,000 and
# 1,050 MHz with the specification's port budgets (the grades' own files in
# constraints/) and with budgets that keep their share of the period
GRADE_RUNS := 850 900 950 1000 1050 900_share 950_share 1000_share 1050_share
GRADE_SCRIPTS := runs/grade/sta_grade.tcl runs/grade/read_layout.tcl
grade_sdc = $(if $(filter 850,$(1)),$(FUNC_SDC),$(if $(findstring _share,$(1)),runs/grade/fbcd_func_$(1).sdc,constraints/fbcd_func_$(1).sdc))
STA_SDC := $(foreach run,$(filter-out 850,$(GRADE_RUNS)),$(call grade_sdc,$(run)))
grade_env = LIB_FILES="$(CELL_LIBS) $(MACRO_LIBS)" SPEF=$(GRADE_SPEF) SDC_FILE=$(call grade_sdc,$(1))
grade_def = DEF_FILE=$(GRADE_LAYOUT)/fbcd.def TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)"

# The figures come from OpenROAD's timer on the final DEF, which is how
# sign-off times the layout. The router's timer on its own database is
# compared beside them, because it reads the filter outputs 28.5 ps worse
# and at 952 ps counts 30 more failing endpoints than sign-off's timer.
$(STA_DIR)/%.tsv: $(GRADE_SCRIPTS) $(SDC_FILES) $(STA_SDC) $(TECH_LEF)
	@mkdir -p $(@D)
	@echo "grade: $* on $(call grade_sdc,$*)"
	@$(call grade_env,$*) $(grade_def) RUN_NAME=$* TABLE=$@.new EXCERPT=$(@D)/$*_paths.rpt \
	  $(OPENROAD) runs/grade/sta_grade.tcl > $(@D)/$*.log 2>&1 || { rm -f $@.new; tail -20 $(@D)/$*.log; exit 1; }
	@mv $@.new $@

$(STA_DIR)/router/%.tsv: $(GRADE_SCRIPTS) $(SDC_FILES) $(STA_SDC)
	@mkdir -p $(@D)
	@echo "grade: $* on $(call grade_sdc,$*), router's timer"
	@$(call grade_env,$*) DATABASE=$(GRADE_LAYOUT)/eco.odb RUN_NAME=$* TABLE=$@.new EXCERPT=$(@D)/$*_paths.rpt \
	  $(PNR) runs/grade/sta_grade.tcl > $(@D)/$*.log 2>&1 || { rm -f $@.new; tail -20 $(@D)/$*.log; exit 1; }
	@mv $@.new $@

$(STA_DIR)/%.tsv $(STA_DIR)/router/%.tsv: THREADS = $(GRADE_THREADS)

# The summary also lists the worst paths of each unit, which a second session
# reports in full at 952 ps.
runs/grade/sta_summary.txt $(STA_DIR)/1050_examples.txt &: runs/grade/grade_summary.py \
    $(foreach run,$(GRADE_RUNS),$(STA_DIR)/$(run).tsv $(STA_DIR)/router/$(run).tsv)
	python3 runs/grade/grade_summary.py $(STA_DIR) runs/grade $(STA_DIR)/router

runs/grade/units_952.rpt: $(STA_DIR)/1050_examples.txt runs/grade/sta_paths.tcl runs/grade/read_layout.tcl
	@$(call grade_env,1050) $(grade_def) EXAMPLES=$< EXCERPT=$@.new $(OPENROAD) runs/grade/sta_paths.tcl \
	  > $(STA_DIR)/units.log 2>&1 || { rm -f $@.new; tail -20 $(STA_DIR)/units.log; exit 1; }
	@mv $@.new $@

runs/grade/units_952.rpt: THREADS = $(GRADE_THREADS)

runs/grade/worst_1176.rpt: $(STA_DIR)/850.tsv
	cp $(STA_DIR)/850_paths.rpt $@

runs/grade/worst_952.rpt: $(STA_DIR)/1050.tsv
	cp $(STA_DIR)/1050_paths.rpt $@

grade: runs/grade/sta_summary.txt runs/grade/units_952.rpt runs/grade/worst_1176.rpt runs/grade/worst_952.rpt

.PHONY: grade
