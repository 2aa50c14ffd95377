VIEWS_DIR := build/views
VIEWS_WORK := $(FLOW_DIR)/views
VIEW_CORNERS := ss tt ff
VIEW_THREADS ?= 4

VIEW_LEF := $(VIEWS_DIR)/$(DESIGN).lef
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef)
VIEW_NETLIST := $(VIEWS_DIR)/$(DESIGN).v
VIEW_GDS := $(VIEWS_DIR)/$(DESIGN).gds
VIEW_SDCS := $(VIEWS_DIR)/$(DESIGN)_func.sdc $(VIEWS_DIR)/$(DESIGN)_shift.sdc
MODEL_SDC := $(VIEWS_WORK)/func_model.sdc
ABSTRACT_CHECK := $(REPORTS)/check_abstract_lef.txt

.PHONY: views views-lef views-timing views-netlist views-sdc check-abstract check-abstract-test

views: $(VIEW_LEF) $(ABSTRACT_CHECK) $(VIEW_LIBS) $(VIEW_SPEFS) $(VIEW_NETLIST) $(VIEW_GDS) $(VIEW_SDCS)
views-lef: $(VIEW_LEF) $(ABSTRACT_CHECK)
views-timing: $(VIEW_LIBS) $(VIEW_SPEFS)
views-netlist: $(VIEW_NETLIST)
views-sdc: $(VIEW_SDCS)
check-abstract: $(ABSTRACT_CHECK)

# the routed database is written in the same step as the final DEF
$(ROUTED_DB): $(FINAL_DEF)

$(VIEW_LEF): $(call hashes,$(ROUTED_DB) flow/write_abstract.tcl flow/settings.tcl)
	@mkdir -p $(@D) $(VIEWS_WORK)
	$(call stage,6_1_abstract,THREADS=$(VIEW_THREADS) IN_DB=$(ROUTED_DB) FULL_LEF=$(VIEWS_WORK)/$(DESIGN)_full.lef \
	  OUT_LEF=$@ REPORT_DIR=$(REPORTS) $(PNR_RUN) flow/write_abstract.tcl)

# The driving cell of the inputs would add its delay to every arc of the
# timing models, and the chip applies its own derates to them, so they are
# written from a copy of the constraints without either.
$(MODEL_SDC): $(call hashes,constraints/func.sdc)
	@mkdir -p $(@D)
	@echo "# constraints/func.sdc without set_driving_cell and set_timing_derate, written by flow/views.mk" > $@.new
	grep -v -E '^[[:space:]]*(set_driving_cell|set_timing_derate)' constraints/func.sdc >> $@.new
	mv $@.new $@

# one session a corner, each writing its parasitics and its timing model
$(VIEWS_DIR)/$(DESIGN)_%.lib $(VIEWS_DIR)/$(DESIGN)_%.spef: \
    $(call hashes,$(ROUTED_DB) $(MODEL_SDC) flow/write_timing_views.tcl flow/settings.tcl)
	@mkdir -p $(@D)
	$(call stage,6_2_timing_$*,THREADS=$(VIEW_THREADS) CORNER_TAG=$* IN_DB=$(ROUTED_DB) SDC_FILE=$(MODEL_SDC) \
	  LIBRARY_NAME=$(DESIGN)_$* OUT_LIB=$(VIEWS_DIR)/$(DESIGN)_$*.lib OUT_SPEF=$(VIEWS_DIR)/$(DESIGN)_$*.spef \
	  REPORT_DIR=$(REPORTS) $(PNR_RUN) flow/write_timing_views.tcl)

$(VIEW_NETLIST): $(FINAL_VERILOG)
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_GDS): $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN)_%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# reserved tracks open and the block's own metal closed in the abstract
$(ABSTRACT_CHECK): $(VIEW_LEF) $(FINAL_DEF) scripts/check_abstract_lef.tcl flow/settings.tcl
	@mkdir -p $(@D)
	@ABSTRACT_LEF=$(VIEW_LEF) FINAL_DEF=$(FINAL_DEF) $(VIEWER) -exit -no_init scripts/check_abstract_lef.tcl > $@.log 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL|abstract check)' $@.log; \
	  if [ $$status -eq 0 ] && grep -q '^abstract check: 0 failed' $@.log; then mv $@.log $@; \
	  else echo "see $@.log"; exit 1; fi

check-abstract-test: $(VIEW_LEF)
	ABSTRACT_LEF=$(VIEW_LEF) FINAL_DEF=$(FINAL_DEF) tests/abstract_check/run.sh
