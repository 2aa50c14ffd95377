RTL_FORMS_DIR := $(BUILD_DIR)/rtl_forms
RTL_FORMS_MODULES := lae_qp lae_fetch_current lae_fetch_window lae_fetch lae_fetch_record lae_fetch_stream
# The window beat buffer took the window unit's proof from 15 to 41 s on an idle machine
# and to 114 s beside three sign-off runs, so each proof has ten minutes. The two solver
# scripts (record.sby, mutant.sby) stop their own solver at 570 s, inside this bound: the
# speed grade's mutant proof needed more than their former 120 s of wall clock beside the
# other products' CI, with 40 s of process time.
RTL_FORMS_TIMEOUT := 600

.PHONY: rtl-forms-check rtl-forms-check-fault

# $(call rtl_forms_prove,MODULE,SOURCE,OUT_DIR): the base form of rtl/MODULE.sv against the
# LAE_1GHZ form of SOURCE, under OUT_DIR/MODULE. Prints a line with the verdict and the time,
# and exits nonzero unless the proof finished and passed.
rtl_forms_prove = out=$(3)/$(1); rm -rf $$out && mkdir -p $$out; \
  { echo '`define LAE_1GHZ'; sed "s/^module $(1) /module $(1)_fast /" $(2); echo '`undef LAE_1GHZ'; } > $$out/$(1)_fast.sv; \
  start=$$(date +%s%N); \
  if [ $(1) = lae_fetch_record ]; then \
    claim='from a reset cycle, by k-induction'; \
    RTL_FORMS_RECORD_BASE=rtl/$(1).sv RTL_FORMS_RECORD_FAST=$$out/$(1)_fast.sv \
      timeout $(RTL_FORMS_TIMEOUT) sby -f --prefix $$out/proof tests/rtl_forms/record.sby > $$out/proof.log 2>&1; \
  else \
    claim='from every state the forms share'; \
    RTL_FORMS_MODULE=$(1) RTL_FORMS_FAST=$$out/$(1)_fast.sv RTL_FORMS_OUT=$$out \
      timeout $(RTL_FORMS_TIMEOUT) yosys -q -c tests/rtl_forms/forms.tcl -l $$out/proof.log > /dev/null 2>&1; \
  fi; \
  status=$$?; \
  milliseconds=$$((($$(date +%s%N) - start) / 1000000)); \
  time=$$(printf '%d.%01d s' $$((milliseconds / 1000)) $$((milliseconds % 1000 / 100))); \
  if [ $$status = 0 ]; then \
    echo "$(1): proved equal $$claim ($$time)"; \
  elif [ $$status = 124 ]; then \
    echo "$(1): NOT PROVED, no answer in $(RTL_FORMS_TIMEOUT) s, see $$out/proof.log"; false; \
  else \
    echo "$(1): NOT PROVED (exit status $$status, $$time), see $$out/proof.log"; false; \
  fi

rtl-forms-check:
	@mkdir -p $(RTL_FORMS_DIR)
	@start=$$(date +%s); failed=0; \
	for module in $(RTL_FORMS_MODULES); do \
	  ( $(call rtl_forms_prove,$${module},rtl/$${module}.sv,$(RTL_FORMS_DIR)) ) || failed=1; \
	done; \
	echo "rtl forms: $$(($$(date +%s) - start)) s in all"; \
	exit $$failed

# The carry out of address bits 22 to 27 taken as always set in the increment of the
# speed grade's fetch_current, on a copy, so that a step across a 4 MB boundary also
# sets address bit 28. Its proof must end on unproven bits of the increment high_up and
# on nothing else.
RTL_FORMS_FAULT_DIR := $(RTL_FORMS_DIR)/fault
RTL_FORMS_FAULT_MODULE := lae_fetch_current
RTL_FORMS_FAULT_EDIT := s/^\( *ones_below = ones_below && \)group_ones\[lower\];$$/\1(group_ones[lower] || lower == 1);/

rtl-forms-check-fault:
	@rm -rf $(RTL_FORMS_FAULT_DIR) && mkdir -p $(RTL_FORMS_FAULT_DIR)
	@source=$(RTL_FORMS_FAULT_DIR)/$(RTL_FORMS_FAULT_MODULE).sv; \
	sed '$(RTL_FORMS_FAULT_EDIT)' rtl/$(RTL_FORMS_FAULT_MODULE).sv > $$source; \
	changed=$$(diff rtl/$(RTL_FORMS_FAULT_MODULE).sv $$source | grep -c '^>'); \
	if [ "$$changed" != 1 ]; then \
	  echo "rtl forms fault: the edit changed $$changed lines of rtl/$(RTL_FORMS_FAULT_MODULE).sv, not one"; exit 1; \
	fi; \
	diff rtl/$(RTL_FORMS_FAULT_MODULE).sv $$source | grep '^>' | sed 's/^> */  mutant: /'; \
	log=$(RTL_FORMS_FAULT_DIR)/$(RTL_FORMS_FAULT_MODULE)/proof.log; \
	if ( $(call rtl_forms_prove,$(RTL_FORMS_FAULT_MODULE),$$source,$(RTL_FORMS_FAULT_DIR)) ); then \
	  echo "rtl forms fault: the mutant was proved equal"; exit 1; \
	fi; \
	nets=$$(grep '^ *Unproven \$$equiv' $$log | sed 's/.*: \\\([^ ]*\)_gold .*/\1/' | sort -u); \
	if [ "$$nets" = high_up ] && grep -q "^ERROR: Found [0-9]* unproven \$$equiv cells in 'equiv_status -assert'" $$log; then \
	  bits=$$(grep '^ *Unproven \$$equiv' $$log | sed 's/.*_gold \[\([0-9]*\)\].*/\1/' | sort -n | tr '\n' ' ' | sed 's/ $$//'); \
	  echo "rtl forms fault: the proof fails as it must, on high_up bits $$bits"; \
	else \
	  echo "rtl forms fault: the proof did not fail on high_up alone ($${nets:-no unproven comparison})"; exit 1; \
	fi

# The sign-off mutation check's survivor in fetch_current, pair_part stuck at 0 in the split of
# a two-beat row at a 4 KB line. A split leaves pair_addr at the start of a line, so the mutant
# changes split only where it has no effect, and it must be proved equal in both forms.
RTL_FORMS_MUTANT_DIR := $(RTL_FORMS_DIR)/mutant
RTL_FORMS_MUTANT_FORMS := base lae1g:LAE_1GHZ
RTL_FORMS_MUTANT_EDIT := s/^\(  assign split = pair_two && \)!pair_part\( && \)/\11\2/
RTL_FORMS_MUTANT_FAULT_EDIT := s/^\(  assign split = \)pair_two\( && !pair_part && \)/\11\2/

.PHONY: mutant-equivalence mutant-equivalence-fault

# $(call rtl_forms_mutant_prove,EDIT,OUT_DIR): rtl/lae_fetch_current.sv with EDIT on one line, as
# module lae_fetch_current_mutant, against the original in every form (a name, then its defines
# after colons), under OUT_DIR/FORM. Prints a line a form with the verdict and the time, and
# exits nonzero unless every proof finished and passed.
rtl_forms_mutant_prove = rm -rf $(2) && mkdir -p $(2); \
  sed '$(1)' rtl/lae_fetch_current.sv > $(2)/lae_fetch_current.sv; \
  changed=$$(diff rtl/lae_fetch_current.sv $(2)/lae_fetch_current.sv | grep -c '^>'); \
  if [ "$$changed" != 1 ]; then \
    echo "mutant: the edit changed $$changed lines of rtl/lae_fetch_current.sv, not one"; exit 1; \
  fi; \
  diff rtl/lae_fetch_current.sv $(2)/lae_fetch_current.sv | grep '^>' | sed 's/^> */  mutant: /'; \
  sed 's/^module lae_fetch_current /module lae_fetch_current_mutant /' $(2)/lae_fetch_current.sv \
    > $(2)/lae_fetch_current_mutant.sv; \
  failed=0; \
  for form in $(RTL_FORMS_MUTANT_FORMS); do \
    name=$${form%%:*}; out=$(2)/$$name; mkdir -p $$out; \
    ( for define in $$(echo $$form: | cut -d : -f 2- | tr : ' '); do echo "-D$$define"; done; \
      realpath rtl/lae_fetch_current.sv $(2)/lae_fetch_current_mutant.sv rtl/lae_clock_gate.sv \
        tb/models/ICGx1_ASAP7_75t_R.sv tests/rtl_forms/lae_fetch_current_mutant_forms.sv ) > $$out/sources.f; \
    start=$$(date +%s%N); \
    MUTANT_SOURCES=$$out/sources.f timeout $(RTL_FORMS_TIMEOUT) sby -f --prefix $$out/proof \
      tests/rtl_forms/mutant.sby > $$out/sby.log 2>&1; \
    milliseconds=$$((($$(date +%s%N) - start) / 1000000)); \
    time=$$(printf '%d.%01d s' $$((milliseconds / 1000)) $$((milliseconds % 1000 / 100))); \
    verdict=$$(cut -d ' ' -f 1 $$out/proof/status 2>/dev/null); \
    if [ "$$verdict" = PASS ]; then \
      echo "$$name form: proved equal from a reset cycle, by k-induction ($$time)"; \
    else \
      echo "$$name form: NOT PROVED ($${verdict:-no answer in $(RTL_FORMS_TIMEOUT) s}, $$time), see $$out/sby.log"; \
      failed=1; \
    fi; \
  done; \
  exit $$failed

mutant-equivalence:
	@$(call rtl_forms_mutant_prove,$(RTL_FORMS_MUTANT_EDIT),$(RTL_FORMS_MUTANT_DIR))

# pair_two taken as always set, so that a single-beat row at the end of a line is split too. Each
# form's proof must end on the comparisons of the two copies, and on nothing else.
RTL_FORMS_MUTANT_FAULT_DIR := $(RTL_FORMS_MUTANT_DIR)/fault

mutant-equivalence-fault:
	@if ( $(call rtl_forms_mutant_prove,$(RTL_FORMS_MUTANT_FAULT_EDIT),$(RTL_FORMS_MUTANT_FAULT_DIR)) ); then \
	  echo "mutant fault: the mutant was proved equal"; exit 1; \
	fi; \
	checks=tests/rtl_forms/lae_fetch_current_mutant_forms.sv; \
	failed=0; \
	for form in $(RTL_FORMS_MUTANT_FORMS); do \
	  out=$(RTL_FORMS_MUTANT_FAULT_DIR)/$${form%%:*}; \
	  verdict=$$(cut -d ' ' -f 1 $$out/proof/status 2>/dev/null); \
	  lines=$$(grep 'summary: *failed assertion' $$out/sby.log | sed 's/.*_forms\.sv:\([0-9]*\)\..*/\1/' | sort -n -u); \
	  names=$$(for line in $$lines; do sed -n "$${line}p" $$checks | grep -o '[a-z_]*_equal' | head -1; done | tr '\n' ' ' | sed 's/ $$//'); \
	  if [ "$$verdict" != FAIL ] && [ "$$verdict" != UNKNOWN ]; then \
	    echo "mutant fault: $${form%%:*} form ended in $${verdict:-no answer}, not in a failed proof"; failed=1; \
	  elif [ -z "$$lines" ] || [ $$(echo "$$names" | wc -w) != $$(echo $$lines | wc -w) ]; then \
	    echo "mutant fault: $${form%%:*} form did not fail on the comparisons alone (lines $$(echo $$lines))"; failed=1; \
	  else \
	    echo "mutant fault: $${form%%:*} form fails as it must ($$verdict), on $$names"; \
	  fi; \
	done; \
	exit $$failed
