MUTANTS := build/mutants

# survivors of sign-off's mutant check in the 2.0 RTL, each as a copy of the RTL file that it changes
MUTANT_FILE_0 := eq_llr_if.sv
MUTANT_ARGS_0 := --module eq_llr_if
MUTANT_FILE_6 := eq_soft_mapper.sv
MUTANT_ARGS_6 := --module eq_soft_mapper --parameter STREAMS_PER_CYCLE=2
MUTANT_FILE_18 := eq_soft_mapper.sv
MUTANT_ARGS_18 := --module eq_soft_mapper --parameter STREAMS_PER_CYCLE=2
MUTANT_FILE_97 := eq_ahb_regs.sv
MUTANT_ARGS_97 := --module eq_ahb_regs
PROVED_MUTANTS := 0 6 18 97

.PHONY: mutants prove-mutants prove-mutants-unequal mutant-94 mutant-94-activity \
  $(addprefix prove-mutant-,$(PROVED_MUTANTS)) $(addprefix prove-mutant-unequal-,$(PROVED_MUTANTS))

mutants: prove-mutants prove-mutants-unequal mutant-94

prove-mutants: $(addprefix prove-mutant-,$(PROVED_MUTANTS))

prove-mutants-unequal: $(addprefix prove-mutant-unequal-,$(PROVED_MUTANTS))

$(addprefix prove-mutant-,$(PROVED_MUTANTS)): prove-mutant-%:
	python3 scripts/prove_mutant.py $(MUTANT_ARGS_$*) --replace tests/faults/mutants/$*/$(MUTANT_FILE_$*) \
	  --out $(MUTANTS)/$*

# the same change one bit away, which some output shows
$(addprefix prove-mutant-unequal-,$(PROVED_MUTANTS)): prove-mutant-unequal-%:
	$(call expect_failure,prove-mutant-unequal-$*,python3 scripts/prove_mutant.py $(MUTANT_ARGS_$*) \
	  --replace tests/faults/mutants/$*_unequal/$(MUTANT_FILE_$*) --out $(MUTANTS)/$*_unequal,differs with the mutant)

# mutant 94 holds the engine's clock gates open and changes no output. tests/faults/engine_gate/plumbago_eq.sv
# is the same change, which the four-state reset check and the gate-activity check refuse
mutant-94: check-reset-x-gate-bad mutant-94-activity

mutant-94-activity:
	$(call expect_failure,mutant-94-activity,python3 scripts/check_gate_activity.py \
	  --replace tests/faults/engine_gate/plumbago_eq.sv --out $(CHECKS)/gate_activity_mutant_94,combine.combine_gate opens in)
