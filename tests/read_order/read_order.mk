READ_ORDER_DIR := $(BUILD_DIR)/read_order
READ_ORDER_CASE := $(READ_ORDER_DIR)/cases/read_order.case
READ_DRAWN_CASE := $(READ_ORDER_DIR)/cases/read_drawn.case
READ_ORDER_FILES = $(BENCH_RTL) $(BENCH_MODELS) tests/read_order/lae_axi_memory.sv tb/lae_axi_checker.sv \
  tb/lae_bench.sv tests/read_order/lae_read_order_tb.sv
READ_ORDER_SIM = $(call simulate,lae_read_order_tb,$(READ_ORDER_FILES)) +test=workload +b_delay=10 \
  +period_ns=$(BENCH_PERIOD_NS)

# T of the product's engine count
READ_ORDER_BLOCK_CYCLES := $(if $(filter 24,$(CASE_ENGINES)),80.00,128.00)

# the orders at the design latency, then drawn latencies with the oldest due beat first
READ_ORDER_FIXED := id0 id1 oldest
READ_ORDER_SEEDS := 1 2 3 4

.PHONY: bench-read-order bench-read-order-fault bench-read-order-drawn

$(READ_ORDER_CASE): tests/read_order/gen_read_order.py model/gen_cases.py model/lae_model.py
	@mkdir -p $(@D)
	python3 tests/read_order/gen_read_order.py --engines $(CASE_ENGINES) --out $(@D) > $(@D)/generate.log

$(READ_DRAWN_CASE): tests/read_order/gen_read_order.py model/gen_cases.py model/lae_model.py
	@mkdir -p $(@D)
	python3 tests/read_order/gen_read_order.py --engines $(CASE_ENGINES) --case read_drawn --out $(@D) \
	  > $(@D)/generate_drawn.log

# $(call read_order_run,NAME,PLUSARGS,BLOCK_CYCLES): one run, its figures, and FAIL lines for a failed
# bench, a block inside a row that waited, or block_cycles other than BLOCK_CYCLES when one is given.
# PLUSARGS name the case. The cycles in which the port left a beat of ID 0, ID 1 or another ID
# untaken are figures only.
read_order_run = ( log=$(READ_ORDER_DIR)/$(1).log; \
  start=$$(date +%s%N); \
  $(READ_ORDER_SIM) $(2) > $$log 2>&1; \
  status=$$?; \
  milliseconds=$$((($$(date +%s%N) - start) / 1000000)); \
  block=$$(sed -n 's/^FIGURE block_cycles //p' $$log); \
  waits=$$(sed -n 's/^FIGURE row_wait_cycles //p' $$log); \
  blocks=$$(sed -n 's/^FIGURE row_wait_blocks //p' $$log); \
  refused=$$(sed -n 's/^FIGURE refused_beat_cycles //p' $$log); \
  reasons=""; \
  if [ $$status != 0 ] || ! grep -q '^BENCH PASS' $$log || grep -q 'BENCH FAIL' $$log; then \
    reasons="$$reasons|the bench failed (exit status $$status), see $$log"; \
  fi; \
  if [ "$${waits:-none}" != 0 ]; then \
    reasons="$$reasons|$${blocks:-?} blocks inside a row waited $${waits:-?} cycles beyond T"; \
  fi; \
  if [ -n "$(3)" ] && [ "$${block:-none}" != "$(3)" ]; then \
    reasons="$$reasons|block_cycles $${block:-none}, not $(3)"; \
  fi; \
  if [ -z "$$reasons" ]; then result=PASS; else result=FAIL; fi; \
  printf 'read order %s: %s (%d.%03d s) block_cycles %s, row_wait_cycles %s in %s blocks, beats refused %s\n' \
    $(1) $$result $$((milliseconds / 1000)) $$((milliseconds % 1000)) "$${block:-none}" "$${waits:-none}" \
    "$${blocks:-none}" "$${refused:-none}"; \
  if [ -n "$$reasons" ]; then \
    echo "$$reasons" | tr '|' '\n' | sed -n 's/^./  FAIL: &/p'; grep -m 3 '^ERROR\|BENCH FAIL' $$log | sed 's/^/  /'; \
    grep -h 'beyond T$$' $$log | head -4 | sed 's/^NOTE [0-9]*: /  /'; \
  fi; \
  [ -z "$$reasons" ] )

bench-read-order: $(READ_ORDER_CASE)
	@mkdir -p $(READ_ORDER_DIR)
	@failed=0; \
	$(foreach order,$(READ_ORDER_FIXED),$(call read_order_run,$(order),+cases=$(READ_ORDER_CASE) +read_order=$(order) +latency=200,$(READ_ORDER_BLOCK_CYCLES)) \
	  || failed=1;) \
	$(foreach seed,$(READ_ORDER_SEEDS),$(call read_order_run,drawn_seed$(seed),+cases=$(READ_ORDER_CASE) +read_order=oldest +latency=10:200 +seed=$(seed),) \
	  || failed=1;) \
	exit $$failed

# With T taken one cycle short every block inside a row of the two passes, 124 of them, must count
# as waiting one cycle, and the run must fail on that alone.
READ_ORDER_SHORT := $(if $(filter 24,$(CASE_ENGINES)),79,127)

bench-read-order-fault: $(READ_ORDER_CASE)
	@mkdir -p $(READ_ORDER_DIR)
	@if $(call read_order_run,fault_short_t,+cases=$(READ_ORDER_CASE) +read_order=oldest +latency=200 +block_cycles=$(READ_ORDER_SHORT),) \
	    > $(READ_ORDER_DIR)/fault.txt; then \
	  echo "read order fault: passed with T at $(READ_ORDER_SHORT)"; cat $(READ_ORDER_DIR)/fault.txt; exit 1; \
	elif grep -q '^  FAIL: 124 blocks inside a row waited 124 cycles beyond T$$' $(READ_ORDER_DIR)/fault.txt \
	    && [ $$(grep -c '^  FAIL' $(READ_ORDER_DIR)/fault.txt) = 1 ]; then \
	  echo "read order fault, T at $(READ_ORDER_SHORT): failed as expected"; grep '^read order\|^  FAIL' $(READ_ORDER_DIR)/fault.txt; \
	else \
	  echo "read order fault: the run failed for another reason"; cat $(READ_ORDER_DIR)/fault.txt; exit 1; \
	fi

# Drawn latencies under the other orders: ID 0's beats first, ID 1's first and the youngest due
# beat first, seeds 1 to 8, each run two sets of estimate passes of 16x2, 48x2, 8x2, 40x2 and 16x6
# blocks, the waits counted from block 2 of a row on. Not part of CI or sign-off: at N = 24
# blocks inside rows wait under every one of these orders, so the target fails there (run order-2).
READ_ORDER_DRAWN_ORDERS := id0 id1 newest
READ_ORDER_DRAWN_SEEDS := 1 2 3 4 5 6 7 8

bench-read-order-drawn: $(READ_DRAWN_CASE)
	@mkdir -p $(READ_ORDER_DIR)
	@failed=0; \
	$(foreach order,$(READ_ORDER_DRAWN_ORDERS),$(foreach seed,$(READ_ORDER_DRAWN_SEEDS),\
	  $(call read_order_run,drawn_$(order)_seed$(seed),+cases=$(READ_DRAWN_CASE) +first_inside=2 \
	    +read_order=$(order) +latency=10:200 +seed=$(seed),) || failed=1;)) \
	exit $$failed

# Waits inside rows by row width, from block 2 of a row on (blocks 0 and 1 are the row start-up):
# an estimate pass of four rows at every width from 1 to 240 blocks, under each order between IDs
# (oldest, ID 0, ID 1 or youngest due beat first, round robin and drawn choices) at a fixed
# latency of 200 and of 10. Figures only, outside CI and sign-off:
# it fails only when a run fails or gives no figure. READ_WIDTHS_ENGINES runs another engine count
# than the product's, from the base (PRODUCT=lae) only. The widths are split into READ_WIDTHS_GROUPS
# runs of passes one after another; another split changes the pass before each pass.
READ_WIDTHS_ENGINES := $(CASE_ENGINES)
READ_WIDTHS := 1-240
READ_WIDTHS_ORDERS := oldest,id0,id1,newest,roundrobin,random
READ_WIDTHS_LATENCIES := 200,10
READ_WIDTHS_SEEDS := 1,2,3,4
READ_WIDTHS_GROUPS := 12
READ_WIDTHS_JOBS := 4
READ_WIDTHS_DIR = $(READ_ORDER_DIR)/widths_n$(READ_WIDTHS_ENGINES)_g$(READ_WIDTHS_GROUPS)
READ_WIDTHS_DEFINE := $(if $(filter-out $(CASE_ENGINES),$(READ_WIDTHS_ENGINES)),LAE_ENGINES=$(READ_WIDTHS_ENGINES))

.PHONY: bench-read-widths

bench-read-widths:
	@if [ -n "$(READ_WIDTHS_DEFINE)" ] && [ "$(PRODUCT)" != lae ]; then \
	  echo "READ_WIDTHS_ENGINES other than the product's runs from PRODUCT=lae only"; exit 1; fi
	@mkdir -p $(READ_WIDTHS_DIR)
	@python3 tests/read_order/read_widths.py --engines $(READ_WIDTHS_ENGINES) --out $(READ_WIDTHS_DIR) \
	  --widths $(READ_WIDTHS) --orders $(READ_WIDTHS_ORDERS) --latencies $(READ_WIDTHS_LATENCIES) \
	  --seeds $(READ_WIDTHS_SEEDS) --groups $(READ_WIDTHS_GROUPS) --jobs $(READ_WIDTHS_JOBS) \
	  --simulate "$(call simulate,lae_read_order_tb,$(READ_ORDER_FILES),,$(READ_WIDTHS_DEFINE)) +test=workload +period_ns=$(BENCH_PERIOD_NS)"
