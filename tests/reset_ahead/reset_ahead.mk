RESET_AHEAD_DIR := $(BUILD_DIR)/reset_ahead
RESET_AHEAD_FILES = $(BENCH_RTL) $(BENCH_MODELS) tb/lae_axi_memory.sv tb/lae_axi_checker.sv \
  tests/reset_ahead/lae_reset_ahead_tb.sv
RESET_AHEAD_SIM = $(call simulate,lae_reset_ahead_tb,$(RESET_AHEAD_FILES))
RESET_AHEAD_BIN := $(RESET_AHEAD_DIR)/verilator/lae_reset_ahead_tb

# The random case runs a configuration other than the reset values, so a pass started before the
# configuration is requested again gives wrong results. It is reset with a record write in flight,
# the workload case with many reads in flight (128 in the base, 69 in the derivative).
RESET_AHEAD_RANDOM := +case=$(CASE_PREFIX)random +latency=200 +reset_block=5
RESET_AHEAD_WORKLOAD := +case=$(CASE_PREFIX)workload +latency=200 +reset_block=17

.PHONY: bench-reset-ahead bench-reset-ahead-fault bench-reset-ahead-verilator

# $(call reset_ahead_run,NAME,COMMAND), a shell command that fails unless the run ends in RESET AHEAD PASS
reset_ahead_run = ( log=$(RESET_AHEAD_DIR)/$(1).log; \
  start=$$(date +%s%N); \
  $(2) > $$log 2>&1; \
  status=$$?; \
  milliseconds=$$((($$(date +%s%N) - start) / 1000000)); \
  if [ $$status = 0 ] && [ "$$(grep -v '^- ' $$log | tail -1)" = "RESET AHEAD PASS" ]; then \
    printf 'reset ahead %s: pass (%d.%03d s)\n' $(1) $$((milliseconds / 1000)) $$((milliseconds % 1000)); \
    grep -h 'reset at cycle\|first' $$log | sed 's/^NOTE [0-9]*: //; s/^/  /'; \
  else \
    echo "reset ahead $(1): FAIL (exit status $$status)"; grep -m 5 'ERROR\|FAIL' $$log; exit 1; \
  fi )

bench-reset-ahead:
	@mkdir -p $(RESET_AHEAD_DIR)
	@failed=0; \
	$(call reset_ahead_run,random,$(RESET_AHEAD_SIM) $(RESET_AHEAD_RANDOM)) || failed=1; \
	$(call reset_ahead_run,workload,$(RESET_AHEAD_SIM) $(RESET_AHEAD_WORKLOAD)) || failed=1; \
	exit $$failed

# bad inputs: an expected result word of the frame after the reset inverted, and a reset block
# that the pass never reaches
$(RESET_AHEAD_DIR)/flipped_random.case: $(CASE_DIR)/random.case
	@mkdir -p $(@D)
	@python3 -c 'import sys; lines = open(sys.argv[1]).read().splitlines(); \
	index = next(n for n, line in enumerate(lines) if line.startswith("result ")); \
	word = int(lines[index].split()[1], 16); lines[index] = "result %016x" % (word ^ 1); \
	print("\n".join(lines))' $< > $@

bench-reset-ahead-fault: $(RESET_AHEAD_DIR)/flipped_random.case
	@log=$(RESET_AHEAD_DIR)/fault_result.log; \
	$(RESET_AHEAD_SIM) +case=$< +reset_block=4 > $$log 2>&1; \
	status=$$?; \
	if [ $$status != 0 ] && grep -q 'RESET AHEAD FAIL' $$log && grep -m 1 '^ERROR' $$log | grep -q 'descriptor 0 result word 0'; then \
	  echo "reset ahead fault, inverted result word: failed as expected"; grep -m 1 '^ERROR' $$log; \
	else \
	  echo "reset ahead fault: the test did not fail on the inverted result word"; exit 1; \
	fi
	@log=$(RESET_AHEAD_DIR)/fault_never.log; \
	$(RESET_AHEAD_SIM) +case=$(CASE_PREFIX)random +reset_block=1000 > $$log 2>&1; \
	status=$$?; \
	if [ $$status != 0 ] && grep -q 'RESET AHEAD FAIL' $$log && grep -q 'ended without read_blocks reaching' $$log; then \
	  echo "reset ahead fault, counts never ahead: failed as expected"; grep -m 1 '^ERROR' $$log; \
	else \
	  echo "reset ahead fault: the test did not fail when the counts were never ahead"; exit 1; \
	fi

# the same runs in Verilator, from a random start state
$(RESET_AHEAD_BIN): $(RESET_AHEAD_FILES)
	@mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --top-module lae_reset_ahead_tb -Mdir $(@D) -o lae_reset_ahead_tb $(RESET_AHEAD_FILES) \
	  > $(@D)/build.log 2>&1 || { grep -A4 '%Error' $(@D)/build.log | head -40; exit 1; }
	$(MAKE) -s -C $(@D) -f Vlae_reset_ahead_tb.mk $(VERILATOR_MAKE) >> $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

bench-reset-ahead-verilator: $(RESET_AHEAD_BIN)
	@failed=0; \
	random_start="+verilator+rand+reset+2 +verilator+seed+$(RANDOM_SEED)"; \
	$(call reset_ahead_run,verilator_random,$(RESET_AHEAD_BIN) $(RESET_AHEAD_RANDOM) $$random_start) || failed=1; \
	$(call reset_ahead_run,verilator_workload,$(RESET_AHEAD_BIN) $(RESET_AHEAD_WORKLOAD) $$random_start) || failed=1; \
	exit $$failed
