MEMORY_USE_DIR := $(BUILD_DIR)/memuse
MEMORY_USE_FILES := $(BENCH_FILES) tests/memory_use/lae_memory_use.sv
MEMORY_USE_COUNT := 10
MEMORY_USE_TEST := workload
# the sign-off workload run's read latency, which the power report's edge counts follow
MEMORY_USE_PLUSARGS := $(if $(filter lae1g,$(PRODUCT)),+latency=250)

.PHONY: memory-use memory-use-fault

# $(call memory_use_check,LOG,PLUSARGS): the workload run with the probe bound into the design,
# then its MEMORY and MEMORY_GATE lines. Fails when the run fails, a memory or its gate is missing
# from the report, the probe lost a read's latency, or any memory has a wasted enable.
memory_use_check = mkdir -p $(MEMORY_USE_DIR); \
  $(call simulate,lae_tb,$(MEMORY_USE_FILES)) +test=$(MEMORY_USE_TEST) $(call bench_cases,$(MEMORY_USE_TEST)) \
    +period_ns=$(BENCH_PERIOD_NS) $(MEMORY_USE_PLUSARGS) $(2) \
    > $(MEMORY_USE_DIR)/$(1).log 2>&1; \
  status=$$?; \
  grep '^MEMORY' $(MEMORY_USE_DIR)/$(1).log; \
  grep '^FIGURE block_cycles' $(MEMORY_USE_DIR)/$(1).log; \
  if [ $$status != 0 ] || ! grep -q '^BENCH PASS' $(MEMORY_USE_DIR)/$(1).log; then \
    echo "memory use: the workload run failed (exit status $$status), see $(MEMORY_USE_DIR)/$(1).log"; exit 1; \
  fi; \
  if [ "$$(grep -c '^MEMORY ' $(MEMORY_USE_DIR)/$(1).log)" != $(MEMORY_USE_COUNT) ] \
      || [ "$$(grep -c '^MEMORY_GATE ' $(MEMORY_USE_DIR)/$(1).log)" != $(MEMORY_USE_COUNT) ]; then \
    echo "memory use: the report does not list $(MEMORY_USE_COUNT) memories and their gates"; exit 1; \
  fi; \
  if ! grep -q '^MEMORY_USE .* captures_without_read 0$$' $(MEMORY_USE_DIR)/$(1).log; then \
    echo "memory use: read data was taken without a read, so the probe does not match the design"; exit 1; \
  fi; \
  wasted=$$(awk '/^MEMORY / && $$NF != 0 { print $$2 }' $(MEMORY_USE_DIR)/$(1).log); \
  if [ -n "$$wasted" ]; then \
    echo "memory use: FAIL, wasted enables in" $$wasted; exit 1; \
  fi; \
  echo "memory use: pass"

memory-use:
	@$(call memory_use_check,workload,)

# the figures that the power report compares with its clock-pin edges, kept only from a passing run
MEMORY_USE_FIGURES := $(MEMORY_USE_DIR)/workload.txt

$(MEMORY_USE_FIGURES): $(MEMORY_USE_FILES) tests/memory_use/memory_use.mk
	@mkdir -p $(@D); ( $(call memory_use_check,workload,) ) > $@.new; status=$$?; cat $@.new; \
	  if [ $$status = 0 ]; then grep -E '^(MEMORY|FIGURE block_cycles|BENCH PASS)' $(MEMORY_USE_DIR)/workload.log > $@; fi; \
	  rm -f $@.new; exit $$status

# one idle cycle of the current memory counted as enabled must fail the check on that memory
memory-use-fault:
	@mkdir -p $(MEMORY_USE_DIR)
	@if ( $(call memory_use_check,fault,+memory_use_fault) ) > $(MEMORY_USE_DIR)/fault.txt 2>&1; then \
	  echo "memory use fault: the check passed with an idle cycle counted as enabled"; exit 1; \
	elif grep -q '^MEMORY u_sad.u_cur_mem .* wasted 1$$' $(MEMORY_USE_DIR)/fault.txt \
	    && grep -q 'wasted enables in u_sad.u_cur_mem$$' $(MEMORY_USE_DIR)/fault.txt; then \
	  echo "memory use fault: failed as expected"; grep 'u_sad.u_cur_mem' $(MEMORY_USE_DIR)/fault.txt; \
	else \
	  echo "memory use fault: the check failed for another reason"; cat $(MEMORY_USE_DIR)/fault.txt; exit 1; \
	fi
