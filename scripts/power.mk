# Workload power at TT by group, on each database's final netlist and views
# with the activity of its sign-off run. Both read sign-off's outputs, so
# they run after the sign-off command.
STA ?= sta
POWER_THREADS ?= 4

.PHONY: report-power eco-report-power metal-report-power report-power-test

# $(call power_groups,DATABASE,NETLIST,SIGNOFF_RUN,LIB_DIR,REPORT_DIR)
define power_groups
@mkdir -p $(5)
@DATABASE=$(1) NETLIST=$(2) VIEW_DIR=$(VIEWS_DIR)/$(1) ACTIVITY=$(3)/activity/activity.tcl \
  LIB_DIR=$(4) REPORT=$(5)/power_groups.txt THREADS=$(POWER_THREADS) \
  $(STA) -no_init -exit scripts/report_power_groups.tcl > $(5)/power_groups.log 2>&1; \
  status=$$?; grep -E '^(power_|share_|hold_|annotated|note|pass|FAIL)' $(5)/power_groups.log; \
  if [ $$status -ne 0 ] || ! grep -q '^pass ' $(5)/power_groups.log; then echo "see $(5)/power_groups.log"; exit 1; fi
endef

report-power:
	$(call power_groups,frozen,$(FINAL_VERILOG),$(SIGNOFF_DIR)/$(DESIGN),$(FROZEN_LIB_DIR),$(REPORTS))

eco-report-power:
	$(call power_groups,eco,$(ECO_FINAL_VERILOG),$(SIGNOFF_DIR)/$(DESIGN)-eco,$(ECO_LIB_DIR),$(ECO_REPORTS))

metal-report-power:
	$(call power_groups,metal,$(METAL_VERILOG),$(SIGNOFF_DIR)/$(DESIGN)-metal,$(ECO_LIB_DIR),$(METAL_REPORTS))

report-power-test:
	STA=$(STA) tests/power_groups/run.sh
