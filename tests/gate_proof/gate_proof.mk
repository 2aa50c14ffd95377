# Release 1.7's register gates against release 1.6's RTL. Later releases change the function,
# so the proof holds at commit a3193c7, where it ran, and is no longer in CI or sign-off.
GATE_PROOF_DIR := $(BUILD_DIR)/gate_proof
GATE_PROOF_RELEASE := 4adff23
GATE_PROOF_RTL ?= rtl

.PHONY: gate-proof gate-proof-fault

# $(call gate_proof_release,DIR): rtl/ of the release commit under DIR, or a message and a failure
# where the clone lacks that commit
gate_proof_release = rm -rf $(1) && mkdir -p $(1); \
  if ! git cat-file -e '$(GATE_PROOF_RELEASE)^{commit}' 2>/dev/null; then \
    echo "gate proof: the released RTL (commit $(GATE_PROOF_RELEASE)) is not in this clone's history"; exit 1; \
  fi; \
  git archive -o $(1)/rtl.tar $(GATE_PROOF_RELEASE) rtl && tar -xf $(1)/rtl.tar -C $(1) || exit 1

# the RTL in GATE_PROOF_RTL against the release, a line with the verdict
gate-proof:
	@$(call gate_proof_release,$(GATE_PROOF_DIR)/released)
	@$(GATE_PROOF_RUN) $(GATE_PROOF_DIR)/proof $(GATE_PROOF_DIR)/released/rtl $(GATE_PROOF_RTL)

# The enable of one gate narrowed on a copy of the RTL, so that the gate stays closed on
# a push to the second read address entry in a cycle that also takes an entry. The proof
# must end on the registers behind that gate and on nothing else.
GATE_PROOF_FAULT_DIR := $(GATE_PROOF_DIR)/fault
GATE_PROOF_FAULT_FILE := lae_fetch_port.sv
GATE_PROOF_FAULT_EDIT := s/^\( *\.enable *(rst || (ar_push && ar_write_index\))),$$/\1 \&\& !ar_take)),/
GATE_PROOF_FAULT_REGISTERS := u_fetch.u_port.ar_entry1

gate-proof-fault:
	@rm -rf $(GATE_PROOF_FAULT_DIR)
	@$(call gate_proof_release,$(GATE_PROOF_FAULT_DIR)/released)
	@mkdir -p $(GATE_PROOF_FAULT_DIR)/rtl && cp $(RTL_FILES) $(GATE_PROOF_FAULT_DIR)/rtl/
	@sed -i '$(GATE_PROOF_FAULT_EDIT)' $(GATE_PROOF_FAULT_DIR)/rtl/$(GATE_PROOF_FAULT_FILE)
	@changed=$$(diff rtl/$(GATE_PROOF_FAULT_FILE) $(GATE_PROOF_FAULT_DIR)/rtl/$(GATE_PROOF_FAULT_FILE) | grep -c '^>'); \
	if [ "$$changed" != 1 ]; then \
	  echo "gate proof fault: the edit changed $$changed lines of rtl/$(GATE_PROOF_FAULT_FILE), not one"; exit 1; \
	fi; \
	diff rtl/$(GATE_PROOF_FAULT_FILE) $(GATE_PROOF_FAULT_DIR)/rtl/$(GATE_PROOF_FAULT_FILE) | grep '^>' | sed 's/^> */  mutant: /'
	@if $(GATE_PROOF_RUN) $(GATE_PROOF_FAULT_DIR)/proof $(GATE_PROOF_FAULT_DIR)/released/rtl $(GATE_PROOF_FAULT_DIR)/rtl; then \
	  echo "gate proof fault: the narrowed gate was proved equal"; exit 1; \
	fi; \
	found=$$(sort $(GATE_PROOF_FAULT_DIR)/proof/differing.txt 2>/dev/null | tr '\n' ' ' | sed 's/ $$//'); \
	expected=$$(echo $(GATE_PROOF_FAULT_REGISTERS) | tr ' ' '\n' | sort | tr '\n' ' ' | sed 's/ $$//'); \
	if [ -n "$$found" ] && [ "$$found" = "$$expected" ]; then \
	  echo "gate proof fault: the proof fails as it must, on $$found"; \
	else \
	  echo "gate proof fault: the proof did not fail on $$expected alone ($${found:-no differing register})"; exit 1; \
	fi
