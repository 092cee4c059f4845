# Formal proofs of mutant survivors

FORMAL_DIR ?= build/formal

.PHONY: prove-mutant-91 prove-mutant-91-selftest

# Prove mutant 91 of the control set equal to the RTL as written
prove-mutant-91:
	bash tests/formal/prove_mutant.sh tests/cases/mutant_91.patch $(FORMAL_DIR)/mutant_91

# Run the same proof on a copy that differs at the ports, which must give a
# counterexample
prove-mutant-91-selftest:
	@mkdir -p $(FORMAL_DIR)
	@bash tests/formal/prove_mutant.sh tests/cases/mutant_91_observable.patch $(FORMAL_DIR)/mutant_91_observable \
	  > $(FORMAL_DIR)/mutant_91_observable.log 2>&1; status=$$?; \
	cat $(FORMAL_DIR)/mutant_91_observable.log; \
	if [ $$status -ne 1 ] || ! grep -q 'differs: read_ready_equal' $(FORMAL_DIR)/mutant_91_observable.log; then \
	  echo "selftest: prove-mutant-91 gave no counterexample at read_ready on a bad input (exit $$status)"; exit 1; \
	fi; \
	echo "selftest: prove-mutant-91 failed as expected"
