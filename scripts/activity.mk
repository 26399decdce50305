.PHONY: check-gate-activity check-gate-activity-bad

# the RTL bench with a counter on every clock gate, idle and workload runs
check-gate-activity:
	python3 scripts/check_gate_activity.py --out $(CHECKS)/gate_activity

# the sample input gate held open, which changes no output
check-gate-activity-bad:
	$(call expect_failure,check-gate-activity-bad,python3 scripts/check_gate_activity.py \
	  --replace tests/faults/gate_activity/eq_sample_if.sv --out $(CHECKS)/gate_activity_bad,sample_if.input_gate opens in)
