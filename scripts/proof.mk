PROOF := build/proof
# release 1.1's RTL, and the commit that put the register-level clock gates in place of its hold multiplexers;
# the later steps change registers on purpose, so the proof is of that commit
GATING_REFERENCE := dc665de
GATING_REVISED := bbaf149
GATING_BAD := tests/cases/gating_bad/eq_llr_if.sv
GATING_BAD_REGISTER := llr_if.side_read

.PHONY: prove-gating prove-gating-bad gating-reference

gating-reference:
	@rm -rf $(PROOF)/reference
	@mkdir -p $(PROOF)/reference
	git archive $(GATING_REFERENCE) rtl | tar -x -C $(PROOF)/reference
	@rm -rf $(PROOF)/revised
	@mkdir -p $(PROOF)/revised
	git archive $(GATING_REVISED) rtl | tar -x -C $(PROOF)/revised

prove-gating: gating-reference
	python3 scripts/prove_gating.py --reference $(PROOF)/reference/rtl --revised $(PROOF)/revised/rtl \
	  --out $(PROOF)/gating

# the bad input replaces one file of the reference, so it stays valid however rtl/ moves on
prove-gating-bad: gating-reference
	@mkdir -p $(PROOF)/gating_bad
	@if python3 scripts/prove_gating.py --reference $(PROOF)/reference/rtl \
	  --revised $(PROOF)/reference/rtl --replace $(GATING_BAD) --out $(PROOF)/gating_bad \
	  > $(PROOF)/gating_bad.log 2>&1; then \
	  cat $(PROOF)/gating_bad.log; echo "prove-gating-bad: the bad input passed"; exit 1; \
	elif ! grep -q "FAIL $(GATING_BAD_REGISTER) (core_clk) not proven" $(PROOF)/gating_bad.log; then \
	  tail -20 $(PROOF)/gating_bad.log; \
	  echo "prove-gating-bad: failed, but not at $(GATING_BAD_REGISTER)"; exit 1; \
	elif [ "$$(grep -c 'FAIL' $(PROOF)/gating_bad.log)" != 2 ]; then \
	  grep FAIL $(PROOF)/gating_bad.log; \
	  echo "prove-gating-bad: failed at more than $(GATING_BAD_REGISTER)"; exit 1; \
	else \
	  grep -E "FAIL|proven" $(PROOF)/gating_bad.log; \
	  echo "prove-gating-bad: the bad input was refused at $(GATING_BAD_REGISTER) as expected"; \
	fi
