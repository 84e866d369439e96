# Proofs that a surviving mutant changes nothing at the slice's pins. Each proof
# compares a copy of the RTL with the mutant's change (formal/make_mutant.py)
# against the RTL as written, and fails unless every partition, or every
# property, is proved.

PROOF_DIR := $(BUILD)/formal
EQY_PROOFS := parser_room hash_tag
SBY_PROOFS := finder_base formatter_take bucket_reset
PROOFS := $(EQY_PROOFS) $(SBY_PROOFS)

.PHONY: proofs

$(PROOF_DIR)/parser_room.sv: rtl/pce_parser.sv formal/make_mutant.py
$(PROOF_DIR)/hash_tag.sv: rtl/pce_hash_banks.sv formal/make_mutant.py
$(PROOF_DIR)/finder_base.sv: rtl/pce_finder_control.sv formal/make_mutant.py
$(PROOF_DIR)/formatter_take.sv: rtl/pce_token_formatter.sv formal/make_mutant.py
$(PROOF_DIR)/bucket_reset.sv: rtl/pce_bucket_valid.sv rtl/pce_hash_banks.sv formal/make_mutant.py

$(foreach proof,$(PROOFS),$(PROOF_DIR)/$(proof).sv):
	python3 formal/make_mutant.py $(basename $(notdir $@)) $@

# The equivalence proofs by partition run first, then the miters, whose engine
# must prove every assertion from a start of zeros.
proofs: $(foreach proof,$(PROOFS),$(PROOF_DIR)/$(proof).sv)
	@failed=0; for proof in $(EQY_PROOFS); do \
	  sed 's#@MUTANT@#$(PROOF_DIR)/'$$proof'.sv#' formal/$$proof.eqy > $(PROOF_DIR)/$$proof.eqy; \
	  log=$(PROOF_DIR)/$$proof.log; \
	  status=0; \
	  timeout 900 eqy -f -j 1 -d $(PROOF_DIR)/$$proof $(PROOF_DIR)/$$proof.eqy > $$log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] && grep -q 'DONE (PASS, rc=0)' $$log; then \
	    echo "proof $$proof: PASS, $$(grep -c 'Proved equivalence of partition' $$log) partitions"; \
	  else \
	    echo "proof $$proof: FAIL"; grep -m5 'Failed to prove\|ERROR\|DONE' $$log || tail -n 5 $$log; failed=1; \
	  fi; \
	done; \
	for proof in $(SBY_PROOFS); do \
	  sed 's#@ROOT@#$(CURDIR)#g; s#@MUTANT@#$(abspath $(PROOF_DIR))/'$$proof'.sv#' formal/$$proof.sby > $(PROOF_DIR)/$$proof.sby; \
	  log=$(PROOF_DIR)/$$proof.log; \
	  status=0; \
	  timeout 900 sby -f -d $(PROOF_DIR)/$$proof $(PROOF_DIR)/$$proof.sby > $$log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] && grep -q 'DONE (PASS, rc=0)' $$log; then \
	    echo "proof $$proof: PASS, $$(grep -o 'Elapsed clock time.*' $$log | tail -n 1 | sed 's/.*(\([0-9]*\))/\1/') s"; \
	  else \
	    echo "proof $$proof: FAIL"; grep -m5 'failed assertion\|ERROR\|DONE' $$log || tail -n 5 $$log; failed=1; \
	  fi; \
	done; exit $$failed
