PROPAGATE_RATE_DIR := $(BUILD_DIR)/propagate_rate
PROPAGATE_RATE_CASE := $(PROPAGATE_RATE_DIR)/cases/propagate_rate.case
PROPAGATE_RATE_FILES = $(BENCH_RTL) $(BENCH_MODELS) tb/lae_axi_memory.sv tb/lae_axi_checker.sv tb/lae_bench.sv \
  tests/propagate_rate/lae_propagate_rate_tb.sv
PROPAGATE_RATE_SIM = $(call simulate,lae_propagate_rate_tb,$(PROPAGATE_RATE_FILES)) +test=workload +latency=200 \
  +b_delay=10 +period_ns=$(BENCH_PERIOD_NS)
PROPAGATE_RATE_MAX ?= 2.00

.PHONY: bench-propagate-rate bench-propagate-rate-fault

$(PROPAGATE_RATE_CASE): tests/propagate_rate/gen_propagate_rate.py model/gen_cases.py model/lae_model.py
	@mkdir -p $(@D)
	python3 tests/propagate_rate/gen_propagate_rate.py --engines $(CASE_ENGINES) --out $(@D) > $(@D)/generate.log

# $(call propagate_rate_run,NAME,CASE,MAX): the run, its figures, and FAIL lines for a failed bench
# or a figure over MAX cycles a block
propagate_rate_run = ( log=$(PROPAGATE_RATE_DIR)/$(1).log; \
  start=$$(date +%s%N); \
  $(PROPAGATE_RATE_SIM) +cases=$(2) > $$log 2>&1; \
  status=$$?; \
  milliseconds=$$((($$(date +%s%N) - start) / 1000000)); \
  pass=$$(sed -n 's/^FIGURE pass_cycles_per_block //p' $$log); \
  difference=$$(sed -n 's/^FIGURE difference_cycles_per_block //p' $$log); \
  failed=0; \
  if [ $$status = 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log \
      && $(call within,$$pass,$(3)) && $(call within,$$difference,$(3)); then result=PASS; else result=FAIL; failed=1; fi; \
  printf 'propagate rate %s: %s (%d.%03d s) pass_cycles_per_block %s, difference_cycles_per_block %s\n' $(1) $$result \
    $$((milliseconds / 1000)) $$((milliseconds % 1000)) "$${pass:-none}" "$${difference:-none}"; \
  grep '^FIGURE pass [0-9]' $$log | sed 's/^FIGURE /  /'; \
  if [ $$status != 0 ] || ! grep -q '^BENCH PASS' $$log || grep -q 'BENCH FAIL' $$log; then \
    echo "  FAIL: the bench failed (exit status $$status), see $$log"; grep -m 3 '^ERROR\|BENCH FAIL' $$log | sed 's/^/  /'; \
  fi; \
  $(call within,$$pass,$(3)) || echo "  FAIL: pass_cycles_per_block $${pass:-none} over $(3)"; \
  $(call within,$$difference,$(3)) || echo "  FAIL: difference_cycles_per_block $${difference:-none} over $(3)"; \
  exit $$failed )

bench-propagate-rate: $(PROPAGATE_RATE_CASE)
	@mkdir -p $(PROPAGATE_RATE_DIR)
	@$(call propagate_rate_run,accumulate,$(PROPAGATE_RATE_CASE),$(PROPAGATE_RATE_MAX))

# bad inputs: the bar lowered to 1.00 cycle a block must fail both figures, and a case with bit 0 of
# one expected value of the 240x135 pass's array inverted must fail on that memory line
PROPAGATE_RATE_FLIPPED := $(PROPAGATE_RATE_DIR)/fault/flipped.case

$(PROPAGATE_RATE_FLIPPED): $(PROPAGATE_RATE_CASE)
	@mkdir -p $(@D)
	@python3 -c 'import sys; lines = open(sys.argv[1]).read().splitlines(); \
	index = [n for n, line in enumerate(lines) if line.startswith("check ") and int(line.split()[3], 16) & 3 == 3][-1]; \
	word, address, data, mask = lines[index].split(); lines[index] = "check %s %064x %s" % (address, int(data, 16) ^ 1, mask); \
	print("# fault: bit 0 of the expected value at %s inverted" % address); print("\n".join(lines))' $< > $@

bench-propagate-rate-fault: $(PROPAGATE_RATE_CASE) $(PROPAGATE_RATE_FLIPPED)
	@mkdir -p $(PROPAGATE_RATE_DIR)/fault
	@report=$(PROPAGATE_RATE_DIR)/fault/bar.txt; \
	if $(call propagate_rate_run,fault_bar,$(PROPAGATE_RATE_CASE),1.00) > $$report; then \
	  echo "propagate rate fault: passed with the bar at 1.00"; cat $$report; exit 1; \
	elif grep -q '^  FAIL: pass_cycles_per_block [0-9.]* over 1.00' $$report \
	    && grep -q '^  FAIL: difference_cycles_per_block [0-9.]* over 1.00' $$report; then \
	  echo "propagate rate fault, bar at 1.00: failed as expected"; grep '^propagate\|^  FAIL' $$report; \
	else \
	  echo "propagate rate fault: the run with the bar at 1.00 failed for another reason"; cat $$report; exit 1; \
	fi
	@report=$(PROPAGATE_RATE_DIR)/fault/flipped.txt; \
	line=$$(sed -n 's/^# fault: bit 0 of the expected value at \([0-9a-f]*\) inverted$$/\1/p' $(PROPAGATE_RATE_FLIPPED)); \
	if $(call propagate_rate_run,fault_flipped,$(PROPAGATE_RATE_FLIPPED),$(PROPAGATE_RATE_MAX)) > $$report; then \
	  echo "propagate rate fault: passed with an inverted expected value"; cat $$report; exit 1; \
	elif grep -q "^ERROR .* memory line $$line byte 0:" $(PROPAGATE_RATE_DIR)/fault_flipped.log \
	    && [ $$(grep -c '^ERROR .* memory line' $(PROPAGATE_RATE_DIR)/fault_flipped.log) = 1 ]; then \
	  echo "propagate rate fault, inverted expected value: failed as expected"; \
	  grep -m 1 '^ERROR .* memory line' $(PROPAGATE_RATE_DIR)/fault_flipped.log | cut -c 1-100; \
	else \
	  echo "propagate rate fault: the case with an inverted value failed for another reason"; cat $$report; exit 1; \
	fi
