RESET_STATUS_DIR := $(BUILD_DIR)/reset_status
RESET_STATUS_FILES = $(BENCH_RTL) $(BENCH_MODELS) tests/reset_status/lae_reset_status_tb.sv
RESET_STATUS_SIM = $(call simulate,lae_reset_status_tb,$(RESET_STATUS_FILES))

.PHONY: bench-reset-status bench-reset-status-fault

# a core reset of its minimum length at every phase against pclk
bench-reset-status:
	@mkdir -p $(RESET_STATUS_DIR)
	@log=$(RESET_STATUS_DIR)/minimum.log; \
	start=$$(date +%s%N); \
	$(RESET_STATUS_SIM) > $$log 2>&1; \
	status=$$?; \
	milliseconds=$$((($$(date +%s%N) - start) / 1000000)); \
	if [ $$status = 0 ] && [ "$$(grep -v '^- ' $$log | tail -1)" = "RESET STATUS PASS" ]; then \
	  printf 'reset status: pass (%d.%03d s)\n' $$((milliseconds / 1000)) $$((milliseconds % 1000)); \
	  grep -h '^run:\|^phase\|core resets' $$log | sed 's/^/  /'; \
	else \
	  echo "reset status: FAIL (exit status $$status), see $$log"; grep -m 5 'ERROR\|FAIL' $$log; exit 1; \
	fi

# A core reset of 8 ns, the minimum in clk cycles alone, must be missed by STATUS at some phase,
# and the run must fail for that alone.
bench-reset-status-fault:
	@mkdir -p $(RESET_STATUS_DIR)
	@log=$(RESET_STATUS_DIR)/fault_short.log; \
	start=$$(date +%s%N); \
	$(RESET_STATUS_SIM) +pulse_ns=8 > $$log 2>&1; \
	status=$$?; \
	milliseconds=$$((($$(date +%s%N) - start) / 1000000)); \
	if [ $$status != 0 ] && grep -q '^RESET STATUS FAIL' $$log \
	    && grep -q '^ERROR .* STATUS never showed the core in reset' $$log \
	    && ! grep '^ERROR' $$log | grep -v -q 'STATUS never showed the core in reset'; then \
	  printf 'reset status fault, 8 ns core reset: failed as expected (%d.%03d s)\n' $$((milliseconds / 1000)) $$((milliseconds % 1000)); \
	  grep -h '^phase\|^ERROR' $$log | sed 's/^/  /'; \
	else \
	  echo "reset status fault: the test did not fail on an 8 ns core reset that STATUS missed, see $$log"; \
	  grep -m 5 'ERROR\|FAIL' $$log; exit 1; \
	fi
