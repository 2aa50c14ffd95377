VIEWS_DIR := $(BUILD_DIR)/views
# the derivative's only database goes by the base's first name; a change on
# metal layers adds metal to the base's
ifneq ($(NEW_KIT),)
VIEW_DATABASES ?= frozen
else
VIEW_DATABASES ?= frozen eco
endif
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
VIEW_THREADS ?= 4
MODEL_SDC := $(FLOW_DIR)/views/func_model.sdc
PIN_ORDER_CHECK := $(REPORTS)/views/check_pin_order.txt
STA ?= sta
VIEW_SDC_CHECK := $(REPORTS)/views/check_view_sdc.txt
VIEW_SDC_LOGS := $(REPORTS)/views/view_sdc
VIEW_SDC_JOBS ?= 4
VIEW_SDC_THREADS ?= 3
VIEW_SDC_TOLERANCE_PS ?= 2

# frozen database
FROZEN_ROUTED_DB := $(ROUTED_DB)
FROZEN_FINAL_DEF := $(FINAL_DEF)
FROZEN_FINAL_VERILOG := $(FINAL_VERILOG)
FROZEN_FINAL_GDS := $(FINAL_GDS)
FROZEN_LIB_DIR :=
FROZEN_RCX_RULES :=
FROZEN_RC_SCRIPT :=
FROZEN_KIT_FILES :=
FROZEN_SIGNOFF_REPORT = $(SIGNOFF_DIR)/$(DESIGN)/report.json
FROZEN_SIGNOFF_LIBERTY = $(SIGNOFF_DIR)/$(DESIGN)/liberty

# ECO database, timed with the updated kit. The kit's files appear at once
# under the rule for its list of banned masters, so that list stands for all.
ECO_DIR ?= $(BUILD_DIR)/eco
ECO_ROUTED_DB ?= $(ECO_DIR)/6_eco.odb
ECO_FINAL_DEF ?= $(ECO_DIR)/final/$(DESIGN).def
ECO_FINAL_VERILOG ?= $(ECO_DIR)/final/$(DESIGN).v
ECO_FINAL_GDS ?= $(ECO_DIR)/final/$(DESIGN).gds
ECO_KIT ?= $(ECO_DIR)/kit
ECO_LIB_DIR ?= $(ECO_KIT)/lib
ECO_RCX_RULES ?= $(ECO_KIT)/rcx/rcx_patterns.rules
ECO_RC_SCRIPT ?= $(ECO_KIT)/setRC.tcl
ECO_KIT_FILES ?= $(ECO_KIT)/banned.txt
ECO_SIGNOFF_REPORT = $(SIGNOFF_DIR)/$(DESIGN)-eco/report.json
ECO_SIGNOFF_LIBERTY = $(SIGNOFF_DIR)/$(DESIGN)-eco/liberty

# the derivative and the speed grade are built on the updated kit from their first synthesis
ifneq ($(NEW_KIT),)
FROZEN_LIB_DIR := $(ECO_LIB_DIR)
FROZEN_RCX_RULES := $(ECO_RCX_RULES)
FROZEN_RC_SCRIPT := $(ECO_RC_SCRIPT)
FROZEN_KIT_FILES := $(ECO_KIT_FILES)
endif

# a change on metal layers, timed with the updated kit as the ECO is
METAL_DIR ?= $(BUILD_DIR)/metal
METAL_ROUTED_DB ?= $(METAL_DIR)/7_metal.odb
METAL_FINAL_DEF ?= $(METAL_DIR)/final/$(DESIGN).def
METAL_FINAL_VERILOG ?= $(METAL_DIR)/final/$(DESIGN).v
METAL_FINAL_GDS ?= $(METAL_DIR)/final/$(DESIGN).gds
METAL_LIB_DIR ?= $(ECO_LIB_DIR)
METAL_RCX_RULES ?= $(ECO_RCX_RULES)
METAL_RC_SCRIPT ?= $(ECO_RC_SCRIPT)
METAL_KIT_FILES ?= $(ECO_KIT_FILES)
METAL_SIGNOFF_REPORT = $(SIGNOFF_DIR)/$(DESIGN)-metal/report.json
METAL_SIGNOFF_LIBERTY = $(SIGNOFF_DIR)/$(DESIGN)-metal/liberty

.PHONY: views check-abstract check-abstract-test check-pin-order check-pin-order-test
.PHONY: check-view-sdc check-view-sdc-test view-sdc-table

views: $(foreach database,$(VIEW_DATABASES),views-$(database)) $(PIN_ORDER_CHECK)
check-abstract: $(foreach database,$(VIEW_DATABASES),check-abstract-$(database))
check-pin-order: $(PIN_ORDER_CHECK)
check-view-sdc: $(VIEW_SDC_CHECK)

# the routed database is written in the same step as the final DEF
$(ROUTED_DB): $(FINAL_DEF)

# the floorplan writes the pin order report beside its database
$(REPORTS)/pin_order.txt: | $(FLOORPLAN_DB)

# The driving cell of the inputs would add its delay to every arc of the
# timing models, and the chip applies its own derates to them, so they are
# written from a copy of the constraints without either.
$(MODEL_SDC): $(call hashes,$(SDC))
	@mkdir -p $(@D)
	@echo "# $(SDC) without set_driving_cell and set_timing_derate, written by flow/views.mk" > $@.new
	grep -v -E '^[[:space:]]*(set_driving_cell|set_timing_derate)' $(SDC) >> $@.new
	mv $@.new $@

# $(call own_check,COMMAND,SUMMARY): keeps the check's log as the target
# only when the check ran to its summary line with nothing failed
define own_check
@mkdir -p $(@D)
@$(1) > $@.log 2>&1; \
  status=$$?; grep -E '^(pass|FAIL|$(2))' $@.log; \
  if [ $$status -eq 0 ] && grep -q '^$(2): 0 failed' $@.log; then mv $@.log $@; \
  else echo "see $@.log"; exit 1; fi
endef

# $(call database_views,NAME,PREFIX): the views of one database into
# $(BUILD_DIR)/views/NAME, from the variables PREFIX_ROUTED_DB and the rest
define database_views
$(1)_WORK := $(FLOW_DIR)/views/$(1)
$(1)_REPORTS := $(REPORTS)/views/$(1)
$(1)_LEF := $(VIEWS_DIR)/$(1)/$(DESIGN).lef
$(1)_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1)/$(DESIGN)_$(corner).lib)
$(1)_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1)/$(DESIGN)_$(corner).spef)
$(1)_NETLIST := $(VIEWS_DIR)/$(1)/$(DESIGN).v
$(1)_GDS := $(VIEWS_DIR)/$(1)/$(DESIGN).gds
$(1)_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(1)/$(DESIGN)_$(mode).sdc)
$(1)_PIN_ORDER := $(VIEWS_DIR)/$(1)/$(DESIGN)_pin_order.csv
$(1)_ABSTRACT_CHECK := $(REPORTS)/views/$(1)/check_abstract_lef.txt
$(1)_PIN_ORDER_CHECK := $(REPORTS)/views/$(1)/check_pin_order.txt

.PHONY: views-$(1) views-$(1)-timing check-abstract-$(1)

views-$(1): $$($(1)_LEF) $$($(1)_ABSTRACT_CHECK) $$($(1)_LIBS) $$($(1)_SPEFS) $$($(1)_NETLIST) $$($(1)_GDS) \
  $$($(1)_SDCS) $$($(1)_PIN_ORDER) $$($(1)_PIN_ORDER_CHECK)
views-$(1)-timing: $$($(1)_LIBS) $$($(1)_SPEFS)
check-abstract-$(1): $$($(1)_ABSTRACT_CHECK)

$$($(1)_LEF): $(call hashes,$($(2)_ROUTED_DB) flow/write_abstract.tcl flow/settings.tcl)
	@mkdir -p $$(@D) $$($(1)_WORK) $$($(1)_REPORTS)
	$$(call stage,6_1_abstract_$(1),THREADS=$$(VIEW_THREADS) IN_DB=$($(2)_ROUTED_DB) \
	  FULL_LEF=$$($(1)_WORK)/$(DESIGN)_full.lef OUT_LEF=$$@ REPORT_DIR=$$($(1)_REPORTS) $$(PNR_RUN) flow/write_abstract.tcl)

$$($(1)_NETLIST): $($(2)_FINAL_VERILOG)
	@mkdir -p $$(@D)
	cp $$< $$@

$$($(1)_GDS): $($(2)_FINAL_GDS)
	@mkdir -p $$(@D)
	cp $$< $$@

# The reference pins of the port budgets are resolved in the viewer, whose
# timer is sign-off's. Alone, sta counts the memories' clock pins into the
# mean, and the router's timer picks other registers.
$$($(1)_SDCS): $(VIEWS_DIR)/$(1)/$(DESIGN)_%.sdc: $(call hashes,$(SDC_DIR)%.sdc flow/write_view_sdc.tcl flow/settings.tcl \
    $(VIEWS_DIR)/$(1)/$(DESIGN).v $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1)/$(DESIGN)_$(corner).spef)) $($(2)_KIT_FILES)
	@mkdir -p $$(@D)
	$$(call stage,6_4_sdc_$(1)_$$*,THREADS=$$(VIEW_THREADS) MODE_SDC=$(SDC_DIR)$$*.sdc VIEW_DIR=$(VIEWS_DIR)/$(1) \
	  LIB_DIR=$($(2)_LIB_DIR) OUT_SDC=$$@ $$(VIEWER) -exit -no_init flow/write_view_sdc.tcl)

# pins as the final DEF holds them, not as the floorplan reported them
$$($(1)_PIN_ORDER): $(call hashes,$($(2)_FINAL_DEF) flow/write_pin_order.tcl flow/settings.tcl)
	@mkdir -p $$(@D)
	$$(call stage,6_3_pin_order_$(1),IN_DEF=$($(2)_FINAL_DEF) OUT_CSV=$$@ $$(PNR_RUN) flow/write_pin_order.tcl)

$$($(1)_PIN_ORDER_CHECK): $$($(1)_PIN_ORDER) $(REPORTS)/pin_order.txt scripts/check_pin_order.tcl flow/settings.tcl
	$$(call own_check,PIN_VIEWS="$$($(1)_PIN_ORDER)" PIN_REPORT=$(REPORTS)/pin_order.txt \
	  $$(VIEWER) -exit -no_init scripts/check_pin_order.tcl,pin order check)

# reserved tracks open and the block's own metal closed in the abstract
$$($(1)_ABSTRACT_CHECK): $$($(1)_LEF) $($(2)_FINAL_DEF) scripts/check_abstract_lef.tcl flow/settings.tcl
	$$(call own_check,ABSTRACT_LEF=$$($(1)_LEF) FINAL_DEF=$($(2)_FINAL_DEF) \
	  $$(VIEWER) -exit -no_init scripts/check_abstract_lef.tcl,abstract check)
endef

# $(call database_parasitics,NAME,PREFIX): the final DEF extracted in the
# viewer with the kit's via resistances, as sign-off extracts it. The
# router's own extraction gave 9% more capacitance and half the coupling,
# which put its views up to 16 ps of setup away from sign-off's timing.
define database_parasitics
$(FLOW_DIR)/views/$(1)/$(DESIGN).spef: $(call hashes,$($(2)_FINAL_DEF) flow/write_spef.tcl flow/settings.tcl) $($(2)_KIT_FILES)
	@mkdir -p $$(@D)
	$$(call stage,6_2_parasitics_$(1),THREADS=$$(VIEW_THREADS) IN_DEF=$($(2)_FINAL_DEF) RCX_RULES=$($(2)_RCX_RULES) \
	  RC_SCRIPT=$($(2)_RC_SCRIPT) OUT_SPEF=$$@ $$(VIEWER) -exit -no_init flow/write_spef.tcl)
endef

# $(call corner_views,NAME,PREFIX,CORNER): one session a corner, each
# writing its timing model. The kit's rules hold one RC model, so each
# corner's parasitics are the same extraction.
define corner_views
$(VIEWS_DIR)/$(1)/$(DESIGN)_$(3).spef: $(FLOW_DIR)/views/$(1)/$(DESIGN).spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_DIR)/$(1)/$(DESIGN)_$(3).lib: $(call hashes,$($(2)_ROUTED_DB) $(MODEL_SDC) flow/write_timing_views.tcl flow/settings.tcl \
    $(FLOW_DIR)/views/$(1)/$(DESIGN).spef) $($(2)_KIT_FILES)
	@mkdir -p $$(@D) $$($(1)_REPORTS)
	$$(call stage,6_2_timing_$(1)_$(3),THREADS=$$(VIEW_THREADS) CORNER_TAG=$(3) IN_DB=$($(2)_ROUTED_DB) \
	  SDC_FILE=$(MODEL_SDC) LIB_DIR=$($(2)_LIB_DIR) IN_SPEF=$(FLOW_DIR)/views/$(1)/$(DESIGN).spef \
	  LIBRARY_NAME=$(DESIGN)_$(3) OUT_LIB=$$@ REPORT_DIR=$$($(1)_REPORTS) $$(PNR_RUN) flow/write_timing_views.tcl)
endef

$(eval $(call database_views,frozen,FROZEN))
$(eval $(call database_views,eco,ECO))
$(eval $(call database_views,metal,METAL))
$(eval $(call database_parasitics,frozen,FROZEN))
$(eval $(call database_parasitics,eco,ECO))
$(eval $(call database_parasitics,metal,METAL))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_views,frozen,FROZEN,$(corner))))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_views,eco,ECO,$(corner))))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_views,metal,METAL,$(corner))))

# $(call view_sdc_session,NAME,PREFIX,MODE,CORNER): a fresh sta session on
# one corner's views, which leaves its verdict in its log. Sign-off times
# with its own copies of the kit's sequential Liberty, whose clock gates'
# CLK to GCLK arc has lost its condition; in mode shift, where scan enable
# drives the gates, the kit's Liberty then gives a few ps more slack. A
# comparison that misses with the kit's Liberty is timed again with
# sign-off's copies, and counts as explained only if that one agrees.
define view_sdc_session
$(VIEW_SDC_LOGS)/$(1)_$(3)_$(4).log: FORCE
	@mkdir -p $$(@D)
	@run() { DATABASE=$(1) MODE=$(3) CORNER=$(4) VIEW_DIR=$(VIEWS_DIR)/$(1) LIB_DIR=$($(2)_LIB_DIR) \
	  SIGNOFF_REPORT=$$($(2)_SIGNOFF_REPORT) TOLERANCE_PS=$$(VIEW_SDC_TOLERANCE_PS) THREADS=$$(VIEW_SDC_THREADS) \
	  "$$$$@" $$(STA) -no_init -exit scripts/check_view_sdc.tcl; }; \
	run env > $$@.kit 2>&1; \
	if grep -q '^FAIL .* slack:' $$@.kit && [ -d $$($(2)_SIGNOFF_LIBERTY) ]; then \
	  run env LIBERTY_COPIES=$$($(2)_SIGNOFF_LIBERTY) > $$@.copies 2>&1; \
	  if grep -q '^pass ' $$@.copies; then \
	    { grep -v '^FAIL .* slack:' $$@.kit; sed -n 's/^FAIL \(.*\) slack: \(.*\)/note \1 slack with the kit'"'"'s Liberty: \2/p' $$@.kit; \
	      sed -n 's/^pass \(.*\) slack: \(.*\)/pass \1 slack: \2 with sign-off'"'"'s Liberty copies/p' $$@.copies; } > $$@; \
	  else cat $$@.kit $$@.copies > $$@; fi; \
	else mv $$@.kit $$@; fi
endef

VIEW_SDC_SESSIONS := $(foreach database,$(VIEW_DATABASES),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
  $(VIEW_SDC_LOGS)/$(database)_$(mode)_$(corner).log)))
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
  $(eval $(call view_sdc_session,frozen,FROZEN,$(mode),$(corner))) $(eval $(call view_sdc_session,eco,ECO,$(mode),$(corner))) \
  $(eval $(call view_sdc_session,metal,METAL,$(mode),$(corner)))))

# every database keeps the pins that the floorplan placed
VIEW_PIN_ORDERS = $(foreach database,$(VIEW_DATABASES),$($(database)_PIN_ORDER))

$(PIN_ORDER_CHECK): $(VIEW_PIN_ORDERS) $(REPORTS)/pin_order.txt scripts/check_pin_order.tcl flow/settings.tcl
	$(call own_check,PIN_VIEWS="$(VIEW_PIN_ORDERS)" PIN_REPORT=$(REPORTS)/pin_order.txt \
	  $(VIEWER) -exit -no_init scripts/check_pin_order.tcl,pin order check)

check-abstract-test: $(frozen_LEF)
	ABSTRACT_LEF=$(frozen_LEF) FINAL_DEF=$(FINAL_DEF) tests/abstract_check/run.sh

check-pin-order-test:
	VIEWER=$(VIEWER) PIN_VIEW=$(frozen_PIN_ORDER) PIN_REPORT=$(REPORTS)/pin_order.txt tests/pin_order/run.sh

# Each view SDC, read alone with its database's netlist and parasitics, must
# time as sign-off did on that database. The sessions take a minute or more
# each, so the sub-make runs them side by side.
$(VIEW_SDC_CHECK): $(foreach database,$(VIEW_DATABASES),$($(database)_SDCS) $($(database)_NETLIST) $($(database)_SPEFS)) \
    $(ECO_KIT_FILES) scripts/check_view_sdc.tcl flow/settings.tcl \
    $(wildcard $(FROZEN_SIGNOFF_REPORT) $(ECO_SIGNOFF_REPORT) $(if $(filter metal,$(VIEW_DATABASES)),$(METAL_SIGNOFF_REPORT)))
	$(call own_check,$(MAKE) --no-print-directory -j $(VIEW_SDC_JOBS) view-sdc-table,view sdc check)

view-sdc-table: $(VIEW_SDC_SESSIONS)
	@printf '%-8s %-6s %-6s %10s %10s %9s %10s %10s %9s\n' database mode corner "setup ns" "sign-off" "diff ps" \
	  "hold ns" "sign-off" "diff ps"
	@for log in $^; do \
	  sed -n 's/^row //p' $$log | awk -F '\t' '{ printf "%-8s %-6s %-6s %10s %10s %9s %10s %10s %9s\n", $$1, $$2, $$3, $$4, $$5, $$6, $$7, $$8, $$9 }'; \
	done
	@failed=0; \
	for log in $^; do \
	  grep -E '^note ' $$log; \
	  if ! grep -E '^(pass|FAIL) ' $$log; then echo "FAIL $$log: the session ended without a verdict"; failed=$$((failed + 1)); fi; \
	  failed=$$((failed + $$(grep -c '^FAIL ' $$log))); \
	done; \
	echo "view sdc check: $$failed failed"; test $$failed -eq 0

check-view-sdc-test: $(frozen_SDCS)
	STA=$(STA) VIEW_DIR=$(VIEWS_DIR)/frozen SIGNOFF_REPORT=$(FROZEN_SIGNOFF_REPORT) tests/view_sdc/run.sh
