# Mutant proofs and traces

# The sby file names this folder too
MUTANT_PROOF_DIR := build/formal
MUTANT_PROOF_LIMIT := 900
MUTANT_EQUIV = yosys -q -c formal/sra_fit_equiv.tcl

.PHONY: mutant-proof

mutant-proof:
	@rm -rf $(MUTANT_PROOF_DIR) && mkdir -p $(MUTANT_PROOF_DIR)
	@for mutant in s3_carry_reset s3_carry_load anchor0_reset; do \
	    python3 formal/mutate.py $$mutant rtl/sra_fit.sv $(MUTANT_PROOF_DIR)/$$mutant/sra_fit_mutant.sv; \
	done
	@python3 formal/mutate.py column0_stall_read rtl/sra_rsmp.sv \
	    $(MUTANT_PROOF_DIR)/column0_stall_read/sra_rsmp_mutant.sv

	@echo "mutant proof: s3_carry_reset, pairing the registers of sra_fit with the mutant's"
	@start=$$SECONDS; log=$(MUTANT_PROOF_DIR)/s3_carry_reset/equiv.log; \
	MUTANT_SOURCE=$(MUTANT_PROOF_DIR)/s3_carry_reset/sra_fit_mutant.sv \
	    timeout $(MUTANT_PROOF_LIMIT) $(MUTANT_EQUIV) -l $$log > /dev/null 2>&1 \
	    || { tail -5 $$log; echo "mutant proof: s3_carry_reset NOT proved, log in $$log"; exit 1; }; \
	grep -q "Equivalence successfully proven" $$log || { echo "mutant proof: no result in $$log"; exit 1; }; \
	grep -m1 "are proven" $$log; \
	echo "mutant proof: s3_carry_reset is equivalent to sra_fit ($$((SECONDS - start)) s)"

	@echo "mutant proof: s3_carry_load, which the pairing must reject"
	@start=$$SECONDS; log=$(MUTANT_PROOF_DIR)/s3_carry_load/equiv.log; \
	if MUTANT_SOURCE=$(MUTANT_PROOF_DIR)/s3_carry_load/sra_fit_mutant.sv \
	        timeout $(MUTANT_PROOF_LIMIT) $(MUTANT_EQUIV) -l $$log > /dev/null 2>&1; then \
	    echo "mutant proof: s3_carry_load passed, so the pairing cannot see a change of s3_carry"; exit 1; \
	fi; \
	grep -q 'Unproven .*s3_result' $$log || { tail -5 $$log; echo "mutant proof: s3_carry_load failed for another reason"; exit 1; }; \
	grep -m1 "are proven" $$log; \
	echo "mutant proof: s3_carry_load rejected on s3_result ($$((SECONDS - start)) s)"

	@echo "mutant proof: s3_carry_load, a trace to an output from reset"
	@start=$$SECONDS; log=$(MUTANT_PROOF_DIR)/trace_s3_carry_load.log; status=0; \
	(cd formal && timeout $(MUTANT_PROOF_LIMIT) sby -f -j 1 -d ../$(MUTANT_PROOF_DIR)/trace_s3_carry_load \
	    sra_fit_mutant.sby s3_carry_load) > $$log 2>&1 || status=$$?; \
	trace=$(MUTANT_PROOF_DIR)/trace_s3_carry_load/engine_0/trace.vcd; \
	[ $$status -eq 2 ] && [ -f $$trace ] || { tail -5 $$log; echo "mutant proof: expected a failing trace, sby returned $$status"; exit 1; }; \
	grep -m1 "failed assertion" $$log | sed 's/.*summary: *//'; \
	echo "mutant proof: s3_carry_load differs at an output, trace in $$trace ($$((SECONDS - start)) s)"

	@echo "mutant proof: anchor0_reset, with the block's order of windows and strip start"
	@start=$$SECONDS; log=$(MUTANT_PROOF_DIR)/order_anchor0_reset.log; status=0; \
	(cd formal && timeout $(MUTANT_PROOF_LIMIT) sby -f -j 1 -d ../$(MUTANT_PROOF_DIR)/order_anchor0_reset \
	    sra_fit_order.sby anchor0_reset) > $$log 2>&1 || status=$$?; \
	[ $$status -eq 0 ] && grep -q "DONE (PASS, rc=0)" $$log \
	    || { tail -5 $$log; echo "mutant proof: anchor0_reset NOT proved, sby returned $$status, log in $$log"; exit 1; }; \
	grep -m1 "successful proof" $$log | sed 's/.*summary: */mutant proof: /'; \
	echo "mutant proof: anchor0_reset is equivalent to sra_fit under that order ($$((SECONDS - start)) s)"

	@echo "mutant proof: anchor0_reset without that order, which the proof must reject"
	@start=$$SECONDS; log=$(MUTANT_PROOF_DIR)/order_anchor0_unordered.log; status=0; \
	(cd formal && timeout $(MUTANT_PROOF_LIMIT) sby -f -j 1 -d ../$(MUTANT_PROOF_DIR)/order_anchor0_unordered \
	    sra_fit_order.sby anchor0_unordered) > $$log 2>&1 || status=$$?; \
	trace=$(MUTANT_PROOF_DIR)/order_anchor0_unordered/engine_0/trace.vcd; \
	if [ $$status -eq 0 ]; then echo "mutant proof: anchor0_reset passed without the order, so the order proves nothing"; exit 1; fi; \
	[ $$status -eq 2 ] && [ -f $$trace ] \
	    || { tail -5 $$log; echo "mutant proof: anchor0_reset expected a trace from reset, sby returned $$status"; exit 1; }; \
	grep -m1 "failed assertion" $$log | sed 's/.*summary: *//'; \
	echo "mutant proof: anchor0_reset rejected without the order, trace in $$trace ($$((SECONDS - start)) s)"

	@echo "mutant proof: s3_carry_load, which the order proof must reject"
	@start=$$SECONDS; log=$(MUTANT_PROOF_DIR)/order_s3_carry_load.log; status=0; \
	(cd formal && timeout $(MUTANT_PROOF_LIMIT) sby -f -j 1 -d ../$(MUTANT_PROOF_DIR)/order_s3_carry_load \
	    sra_fit_order.sby s3_carry_load) > $$log 2>&1 || status=$$?; \
	trace=$(MUTANT_PROOF_DIR)/order_s3_carry_load/engine_0/trace.vcd; \
	if [ $$status -eq 0 ]; then echo "mutant proof: s3_carry_load passed, so the order proof cannot see a change"; exit 1; fi; \
	[ $$status -eq 2 ] && [ -f $$trace ] \
	    || { tail -5 $$log; echo "mutant proof: s3_carry_load expected a trace from reset, sby returned $$status"; exit 1; }; \
	grep -m1 "failed assertion" $$log | sed 's/.*summary: *//'; \
	echo "mutant proof: s3_carry_load rejected, trace in $$trace ($$((SECONDS - start)) s)"

	@echo "mutant proof: column0_stall_read, a trace to the resampler's read port under the block's stall order"
	@start=$$SECONDS; log=$(MUTANT_PROOF_DIR)/stall_column0_stall_read.log; status=0; \
	(cd formal && timeout $(MUTANT_PROOF_LIMIT) sby -f -j 1 -d ../$(MUTANT_PROOF_DIR)/stall_column0_stall_read \
	    sra_rsmp_stall.sby column0_stall_read) > $$log 2>&1 || status=$$?; \
	trace=$(MUTANT_PROOF_DIR)/stall_column0_stall_read/engine_0/trace.vcd; \
	if [ $$status -eq 0 ]; then echo "mutant proof: column0_stall_read kept the read port unchanged"; exit 1; fi; \
	[ $$status -eq 2 ] && [ -f $$trace ] \
	    || { tail -5 $$log; echo "mutant proof: column0_stall_read expected a trace, sby returned $$status"; exit 1; }; \
	grep -m1 "failed assertion" $$log | sed 's/.*summary: *//'; \
	echo "mutant proof: column0_stall_read reads the live bank during a stall, so no unit proof holds ($$((SECONDS - start)) s)"
