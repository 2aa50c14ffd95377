GATE_USE_DIR := $(BUILD_DIR)/gate_use
GATE_USE_CELLS = $(filter-out tb/models/fakeram% tb/models/ICG%,$(BENCH_MODELS)) tests/gate_use/clock_gate_cell.sv \
  tests/gate_enable/memories.sv
GATE_USE_FAULT_GATE := u_fetch.u_port.u_aw_port_gate

.PHONY: gate-use gate-use-fault

# $(call gate_use_check,FOLDER,PLUSARGS): the probe written from the product's RTL, the memory-use
# run's workload with the probe bound into the design, and the report, all in FOLDER
gate_use_check = mkdir -p $(1); \
  python3 tests/gate_use/write_probe.py $(addprefix --define ,$(ENGINE_DEFINES)) --out $(1) \
    $(BENCH_RTL) $(GATE_USE_CELLS) > $(1)/write_probe.log 2>&1 \
    || { cat $(1)/write_probe.log; echo "gate use: the probe could not be written"; exit 1; }; \
  cat $(1)/write_probe.log; \
  $(call simulate,lae_tb,$(BENCH_FILES) tests/gate_use/lae_gate_use_counter.sv $(1)/lae_gate_use.sv) \
    +test=$(MEMORY_USE_TEST) $(call bench_cases,$(MEMORY_USE_TEST)) +period_ns=$(BENCH_PERIOD_NS) \
    $(MEMORY_USE_PLUSARGS) $(2) > $(1)/run.log 2>&1; \
  status=$$?; \
  python3 tests/gate_use/report.py --registers $(1)/registers.json --log $(1)/run.log --status $$status \
    --product $(PRODUCT) --report $(1)/report.txt --summary $(1)/summary.txt

gate-use:
	@$(call gate_use_check,$(GATE_USE_DIR),)

# one closed cycle of one gate counted as a load must fail the check on that gate alone
gate-use-fault:
	@mkdir -p $(GATE_USE_DIR)/fault
	@if ( $(call gate_use_check,$(GATE_USE_DIR)/fault,+gate_use_fault=$(GATE_USE_FAULT_GATE)) ) \
	    > $(GATE_USE_DIR)/fault/check.txt 2>&1; then \
	  echo "gate use fault: the check passed with a load counted on a closed gate"; exit 1; \
	elif [ "$$(grep -c '^FAIL' $(GATE_USE_DIR)/fault/check.txt)" = 1 ] \
	    && grep -q '^FAIL gate $(GATE_USE_FAULT_GATE) .* closed_loads 1$$' $(GATE_USE_DIR)/fault/check.txt; then \
	  echo "gate use fault: failed as expected"; grep '^FAIL' $(GATE_USE_DIR)/fault/check.txt; \
	else \
	  echo "gate use fault: the check failed for another reason"; cat $(GATE_USE_DIR)/fault/check.txt; exit 1; \
	fi
