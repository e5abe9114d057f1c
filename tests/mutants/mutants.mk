# Formal miters of single mutants against the RTL, at the ports of the module that holds each

MUTANT_PROOFS ?= build/mutant_proofs
MUTANT_PROVE := tests/mutants/prove_mutant.sh
MUTANT_SECONDS := 600
MUTANT_SRC ?= .
MUTANT_CELLS := $(MUTANT_PROOFS)/cells.v

# Survivors of the locked bench, which must be proved, and caught mutants, which must fail
MUTANTS_SURVIVED := 3 107 12
MUTANTS_CAUGHT := 22 4

# The metal fix's own draw on its patched copy, whose 3 and 107 are the base's
MUTANT_METAL_SRC := build/gemv_engine_metal/src
MUTANT_METAL_PROOFS := build/mutant_proofs_metal
MUTANTS_SURVIVED_METAL := 3 107 metal_20
MUTANTS_CAUGHT_METAL := metal_bit0_low

.PHONY: mutant-proofs mutant-proofs-metal test-mutant-proofs

# Kit cells that the RTL instantiates (the revision ID's ties and read gates)
$(MUTANT_CELLS): scripts/sim_cells.py
	@mkdir -p $(MUTANT_PROOFS)
	python3 scripts/sim_cells.py $@ > $(MUTANT_PROOFS)/cells.log

# Every survivor is run, and the target fails if one is not proved
define prove_survivors
@mkdir -p $(2)
@status=0; \
for name in $(1); do \
  $(MUTANT_PROVE) $$name $(2)/mutant_$$name $(MUTANT_SECONDS) $(3) $(MUTANT_CELLS) || status=1; \
done; \
cat $(foreach name,$(1),$(2)/mutant_$(name)/result.txt) > $(2)/survived.txt; \
exit $$status
endef

mutant-proofs: $(MUTANT_CELLS)
	$(call prove_survivors,$(MUTANTS_SURVIVED),$(MUTANT_PROOFS),$(MUTANT_SRC))

mutant-proofs-metal: $(MUTANT_CELLS) $(MUTANT_METAL_SRC)/design.json
	$(call prove_survivors,$(MUTANTS_SURVIVED_METAL),$(MUTANT_METAL_PROOFS),$(MUTANT_METAL_SRC))

# Only a counterexample counts here: an undecided proof or an error fails the test.
define expect_counterexamples
@mkdir -p $(2)
@for name in $(1); do \
  $(MUTANT_PROVE) $$name $(2)/mutant_$$name $(MUTANT_SECONDS) $(3) $(MUTANT_CELLS); \
  status=$$?; \
  if [ $$status -ne 1 ]; then \
    echo "mutant-proofs: mutant $$name is caught by the bench, but its miter gave exit $$status, not a counterexample"; \
    exit 1; \
  fi; \
done
endef

test-mutant-proofs: $(MUTANT_CELLS) $(MUTANT_METAL_SRC)/design.json
	$(call expect_counterexamples,$(MUTANTS_CAUGHT),$(MUTANT_PROOFS),$(MUTANT_SRC))
	$(call expect_counterexamples,$(MUTANTS_CAUGHT_METAL),$(MUTANT_METAL_PROOFS),$(MUTANT_METAL_SRC))
