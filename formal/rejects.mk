# Proof of the REJECTS counter

SHELL := /bin/bash

REJECTS_SOURCE ?= rtl/sra_csr.sv
# The sby file names this folder too
REJECTS_PROOF_DIR := build/formal-rejects
REJECTS_PROOF_LIMIT := 300
REJECTS_PROOFS := proof proof_pdr
REJECTS_MUTANTS := carry_dropped upper_carry wrap_saturates

# Seconds since a start in nanoseconds, to a tenth
REJECTS_ELAPSED = elapsed() { local tenths=$$(( ($$(date +%s%N) - $$1) / 100000000 )); echo "$$((tenths / 10)).$$((tenths % 10)) s"; }

.PHONY: rejects-proof

rejects-proof:
	@command -v sby > /dev/null && command -v yosys > /dev/null \
	    || { echo "rejects proof: sby or yosys missing"; exit 1; }
	@[ -f $(REJECTS_SOURCE) ] || { echo "rejects proof: $(REJECTS_SOURCE) missing"; exit 1; }
	@rm -rf $(REJECTS_PROOF_DIR) && mkdir -p $(REJECTS_PROOF_DIR)/source/proof

	@echo "rejects proof: REJECTS of $(REJECTS_SOURCE) and $(words $(REJECTS_MUTANTS)) broken adds, logs in $(REJECTS_PROOF_DIR)"
	@cp $(REJECTS_SOURCE) $(REJECTS_PROOF_DIR)/source/proof/sra_csr.sv

	@$(REJECTS_ELAPSED); for task in $(REJECTS_PROOFS); do \
	    echo "rejects proof: $$task, every start value of REJECTS"; \
	    start=$$(date +%s%N); log=$(REJECTS_PROOF_DIR)/$$task.log; status=0; \
	    (cd formal && timeout -k 10 $(REJECTS_PROOF_LIMIT) sby -f -j 1 -d ../$(REJECTS_PROOF_DIR)/$$task \
	        sra_rejects.sby $$task) > $$log 2>&1 || status=$$?; \
	    if [ $$status -ne 0 ] || ! grep -q "DONE (PASS, rc=0)" $$log; then \
	        tail -5 $$log; trace=$(REJECTS_PROOF_DIR)/$$task/engine_0/trace.vcd; \
	        [ -f $$trace ] && python3 formal/rejects_trace.py $$trace $$task; \
	        echo "rejects proof: $$task NOT proved, sby returned $$status, log in $$log"; exit 1; \
	    fi; \
	    grep -m1 -E "successful proof|returned PASS" $$log | sed 's/.*summary: */rejects proof: /'; \
	    echo "rejects proof: $$task passed ($$(elapsed $$start))"; \
	done

	@$(REJECTS_ELAPSED); for mutant in $(REJECTS_MUTANTS); do \
	    echo "rejects proof: $$mutant, which the check must reject"; \
	    python3 formal/rejects_mutate.py $$mutant $(REJECTS_SOURCE) \
	        $(REJECTS_PROOF_DIR)/source/$$mutant/sra_csr.sv > /dev/null || exit 1; \
	    start=$$(date +%s%N); log=$(REJECTS_PROOF_DIR)/$$mutant.log; status=0; \
	    (cd formal && timeout -k 10 $(REJECTS_PROOF_LIMIT) sby -f -j 1 -d ../$(REJECTS_PROOF_DIR)/$$mutant \
	        sra_rejects.sby $$mutant) > $$log 2>&1 || status=$$?; \
	    trace=$(REJECTS_PROOF_DIR)/$$mutant/engine_0/trace.vcd; \
	    if [ $$status -ne 2 ] || [ ! -f $$trace ] || ! grep -q "failed assertion" $$log; then \
	        tail -5 $$log; echo "rejects proof: $$mutant expected a counterexample, sby returned $$status"; exit 1; \
	    fi; \
	    grep -m1 "failed assertion" $$log | sed 's/.*summary: */rejects proof: /'; \
	    python3 formal/rejects_trace.py $$trace $$mutant || exit 1; \
	    echo "rejects proof: $$mutant rejected, trace in $$trace ($$(elapsed $$start))"; \
	done

	@echo "rejects proof: pass"
