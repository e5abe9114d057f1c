# Formal miters of single mutants against the RTL, at the ports of the module that holds each

MUTANT_PROOFS ?= build/mutant_proofs
MUTANT_PROVE := tests/mutants/prove_mutant.sh
MUTANT_SECONDS := 600
MUTANT_SRC ?= .

# Survivors of the locked bench, which must be proved, and caught mutants, which must fail
MUTANTS_SURVIVED := 3 105
MUTANTS_CAUGHT := 22 4

.PHONY: mutant-proofs test-mutant-proofs

mutant-proofs:
	@mkdir -p $(MUTANT_PROOFS)
	@status=0; \
	for number in $(MUTANTS_SURVIVED); do \
	  $(MUTANT_PROVE) $$number $(MUTANT_PROOFS)/mutant_$$number $(MUTANT_SECONDS) $(MUTANT_SRC) || status=1; \
	done; \
	cat $(addsuffix /result.txt,$(addprefix $(MUTANT_PROOFS)/mutant_,$(MUTANTS_SURVIVED))) > $(MUTANT_PROOFS)/survived.txt; \
	exit $$status

# Only a counterexample counts here: an undecided proof or an error fails the test.
test-mutant-proofs:
	@mkdir -p $(MUTANT_PROOFS)
	@for number in $(MUTANTS_CAUGHT); do \
	  $(MUTANT_PROVE) $$number $(MUTANT_PROOFS)/mutant_$$number $(MUTANT_SECONDS) $(MUTANT_SRC); \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then \
	    echo "mutant-proofs: mutant $$number is caught by the bench, but its miter gave exit $$status, not a counterexample"; \
	    exit 1; \
	  fi; \
	done
