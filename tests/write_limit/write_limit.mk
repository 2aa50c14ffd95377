WRITE_LIMIT_DIR := $(BUILD_DIR)/write_limit
WRITE_LIMIT_CASES := $(WRITE_LIMIT_DIR)/cases
WRITE_LIMIT_FILES = $(BENCH_RTL) $(BENCH_MODELS) tests/write_limit/lae_axi_memory.sv tb/lae_axi_checker.sv \
  tb/lae_bench.sv tests/write_limit/lae_write_limit_tb.sv

# Reads answered after 20 cycles, write responses 10 cycles after the last data beat, held from
# 2,000 cycles into the pass for 40,000 cycles and then given one a cycle.
WRITE_LIMIT_SIM = $(call simulate,lae_write_limit_tb,$(WRITE_LIMIT_FILES)) +test=workload +latency=20 +b_delay=10 \
  +period_ns=$(BENCH_PERIOD_NS)
WRITE_LIMIT_RUNS := propagate estimate
WRITE_LIMIT_HOLD_propagate := 2000:40000
WRITE_LIMIT_HOLD_estimate := 2000:40000

# At N = 24 a row of one block takes about 333 cycles, so 40,000 cycles see only 120 record
# bursts. The hold is lengthened until the 127th burst is unanswered.
ifeq ($(PRODUCT),lae24)
WRITE_LIMIT_HOLD_estimate := 2000:44000
endif

.PHONY: bench-write-limit bench-write-limit-fault

$(WRITE_LIMIT_CASES)/write_limit_propagate.case: tests/write_limit/gen_write_limit.py model/gen_cases.py model/lae_model.py
	@mkdir -p $(@D)
	python3 tests/write_limit/gen_write_limit.py --engines $(CASE_ENGINES) --out $(@D) > $(@D)/generate.log

$(WRITE_LIMIT_CASES)/write_limit_estimate.case: $(WRITE_LIMIT_CASES)/write_limit_propagate.case

# $(call write_limit_run,NAME,PLUSARGS): one case, a pass line with the figures of each pass or a FAIL line
write_limit_run = ( log=$(WRITE_LIMIT_DIR)/$(1).log; \
  start=$$(date +%s%N); \
  $(WRITE_LIMIT_SIM) $(2) > $$log 2>&1; \
  status=$$?; \
  milliseconds=$$((($$(date +%s%N) - start) / 1000000)); \
  seconds=$$(printf '%d.%03d' $$((milliseconds / 1000)) $$((milliseconds % 1000))); \
  if [ $$status = 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
    echo "write limit $(1): PASS ($$seconds s)"; \
  else \
    echo "write limit $(1): FAIL ($$seconds s, exit status $$status), see $$log"; \
  fi; \
  grep -h '^FIGURE' $$log | sed 's/^FIGURE /  /'; \
  grep -m 5 '^ERROR\|BENCH FAIL' $$log | sed 's/^/  /'; \
  [ $$status = 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log )

bench-write-limit: $(WRITE_LIMIT_CASES)/write_limit_propagate.case $(WRITE_LIMIT_CASES)/write_limit_estimate.case
	@mkdir -p $(WRITE_LIMIT_DIR)
	@failed=0; \
	$(foreach run,$(WRITE_LIMIT_RUNS),$(call write_limit_run,$(run),+cases=$(WRITE_LIMIT_CASES)/write_limit_$(run).case \
	  +response_hold=$(WRITE_LIMIT_HOLD_$(run))) || failed=1;) \
	exit $$failed

# the checker's limit lowered to 100 must fail the propagate case at the 100th unanswered burst
bench-write-limit-fault: $(WRITE_LIMIT_CASES)/write_limit_propagate.case
	@mkdir -p $(WRITE_LIMIT_DIR)
	@if $(call write_limit_run,fault_limit_100,+cases=$(WRITE_LIMIT_CASES)/write_limit_propagate.case \
	    +response_hold=$(WRITE_LIMIT_HOLD_propagate) +write_limit=100) \
	    > $(WRITE_LIMIT_DIR)/fault.txt; then \
	  echo "write limit fault: passed with the limit at 100"; cat $(WRITE_LIMIT_DIR)/fault.txt; exit 1; \
	elif grep -q '^  ERROR .* taken with 100 bursts unanswered, the limit is 100' $(WRITE_LIMIT_DIR)/fault.txt; then \
	  echo "write limit fault, limit at 100: failed as expected"; grep -m 1 '^  ERROR' $(WRITE_LIMIT_DIR)/fault.txt; \
	else \
	  echo "write limit fault: the run failed for another reason"; cat $(WRITE_LIMIT_DIR)/fault.txt; exit 1; \
	fi
