SCAN_NETLIST ?= $(BUILD_DIR)/flow/final/lae.v
SCAN_CHAINS ?= $(BUILD_DIR)/flow/reports/scan_chains.txt
SCAN_ORDER ?= $(BUILD_DIR)/flow/reports/scan_chain_order.txt
SCAN_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_SEED ?= 1
SCAN_DIR := $(BUILD_DIR)/scan_shift
SCAN_MEMORIES := $(addprefix tb/models/,fakeram_256x128.sv fakeram_256x64.sv fakeram7_128x64.sv)
SCAN_SIM_FLAGS := --timescale 1ns/1ps --build-threads 4 --threads 4 -nospecify

.PHONY: scan-shift scan-shift-fault

# $(call scan_copy,FOLDER,NETLIST): the inputs of one run, copied so that a flow run cannot change them under it
define scan_copy
rm -rf $(1) && mkdir -p $(1) && cp $(2) $(1)/netlist.v && cp $(SCAN_CHAINS) $(1)/scan_chains.txt \
  && cp $(SCAN_ORDER) $(1)/scan_chain_order.txt
endef

# $(call scan_run,FOLDER): one simulation of FOLDER/netlist.v, its exit status left in FOLDER/status
define scan_run
python3 scripts/scan_shift.py --netlist $(1)/netlist.v --chains $(1)/scan_chains.txt --order $(1)/scan_chain_order.txt \
  --models $(SCAN_CELL_MODELS) --out $(1) > $(1)/shift.log 2>&1 \
  && $(SIM) sim $(SCAN_SIM_FLAGS) +incdir+$(1) $(1)/cells.v $(SCAN_MEMORIES) $(1)/netlist.v tests/scan_shift/lae_scan_tb.sv \
  --top lae_scan_tb +seed=$(SCAN_SEED) >> $(1)/shift.log 2>&1; \
echo $$? > $(1)/status
endef

# passes only on exit status 0 with the testbench's verdict as the last line
scan-shift:
	@$(call scan_copy,$(SCAN_DIR)/final,$(SCAN_NETLIST))
	@start=$$(date +%s); \
	$(call scan_run,$(SCAN_DIR)/final); \
	seconds=$$(($$(date +%s) - start)); \
	log=$(SCAN_DIR)/final/shift.log; \
	verdict=$$(grep '^scan shift:' $$log | tail -1); \
	echo "scan shift of $(SCAN_NETLIST), seed $(SCAN_SEED), $$seconds s"; \
	if [ "$$(cat $(SCAN_DIR)/final/status)" = 0 ] && [ "$$(tail -1 $$log)" = "$$verdict" ] \
	    && echo "$$verdict" | grep -q ', pass$$'; then \
	  echo "$$verdict"; \
	else \
	  grep -m 20 '^ERROR' $$log; tail -3 $$log; \
	  echo "scan shift: FAIL, see $$log"; exit 1; \
	fi

# netlists with an open chain, two chains crossed, a flop bypassed and the
# lockup latch bypassed; each must fail on its own chains
SCAN_FAULTS := broken swapped shortened unlocked

scan-shift-fault:
	@$(call scan_copy,$(SCAN_DIR)/source,$(SCAN_NETLIST))
	@rm -rf $(addprefix $(SCAN_DIR)/,$(SCAN_FAULTS))
	@python3 tests/scan_shift/faults.py make --netlist $(SCAN_DIR)/source/netlist.v \
	  --order $(SCAN_DIR)/source/scan_chain_order.txt --chains $(SCAN_DIR)/source/scan_chains.txt --out $(SCAN_DIR)
	@$(foreach fault,$(SCAN_FAULTS),cp $(SCAN_DIR)/source/scan_chain*.txt $(SCAN_DIR)/$(fault)/ && \
	  $(call scan_run,$(SCAN_DIR)/$(fault)) ;) true
	@python3 tests/scan_shift/faults.py judge --order $(SCAN_DIR)/source/scan_chain_order.txt \
	  --chains $(SCAN_DIR)/source/scan_chains.txt --out $(SCAN_DIR)
