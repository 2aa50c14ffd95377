# spare cells of each database, by kind, area, grid and reach
SPARE_SETTINGS ?= flow/settings.tcl
SPARE_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
SPARE_LEFS = $(SPARE_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(SPARE_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach master,$(MACRO_MASTERS),$(SPARE_LEF_DIR)/$(master).lef)
SPARE_REPORT_RUN = python3 scripts/report_spares.py --settings $(SPARE_SETTINGS) --lef $(SPARE_LEFS)

# $(call spare_target,TARGET,DEF,REPORT): the report in REPORT, its log beside it
define spare_target
.PHONY: $(1)
$(1): $(2)
	@mkdir -p $(dir $(3))
	@$$(SPARE_REPORT_RUN) --def $(2) --report $(3) > $(basename $(3)).log 2>&1; status=$$$$?; \
	  grep -E '^(PASS|FAIL|spare report)|^  (spare share|utilization|cluster spacing)' $(basename $(3)).log \
	    || tail -5 $(basename $(3)).log; \
	  [ $$$$status -eq 0 ] && grep -q '^spare report: PASS$$$$' $(basename $(3)).log
endef

$(eval $(call spare_target,report-spares,$(FINAL_DEF),$(REPORTS)/spares.txt))
$(eval $(call spare_target,eco-report-spares,$(ECO_DEF),$(ECO_REPORTS)/spares.txt))
$(eval $(call spare_target,placed-report-spares,$(PLACED_DEF),$(REPORTS)/placed_spares.txt))
$(eval $(call spare_target,metal-report-spares,$(METAL_DEF),$(METAL_REPORTS)/spares.txt))

# a layout without its most needed cluster must fail on reach
.PHONY: report-spares-test
report-spares-test: $(PLACED_DEF)
	@SPARE_SETTINGS=$(SPARE_SETTINGS) tests/spare_report/run.sh $(PLACED_DEF) $(SPARE_LEFS)
