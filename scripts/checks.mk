CHECKS := build/checks
CHECK_DB ?= $(lastword $(foreach stage,place cts route final,$(wildcard $(BUILD)/$(stage).odb)))
SCAN_DB ?= $(CHECK_DB)
SCAN_CHAINS := --chains $(BUILD)/place.chains

# $(1) check name, $(2) command that must fail, $(3) words that the failure must show
define expect_failure
	@mkdir -p $(CHECKS)
	@if $(2) > $(CHECKS)/$(1).log 2>&1; then \
	  cat $(CHECKS)/$(1).log; echo "$(1): the bad input passed"; exit 1; \
	elif ! grep -q "$(3)" $(CHECKS)/$(1).log; then \
	  tail -20 $(CHECKS)/$(1).log; echo "$(1): failed, but not with '$(3)'"; exit 1; \
	else \
	  grep FAIL $(CHECKS)/$(1).log | tail -4; echo "$(1): the bad input was refused as expected"; \
	fi
endef

.PHONY: check-timing-bad checks checks-bad check-reset-x check-reset-x-bad check-reset-x-gate-bad check-scan check-scan-bad check-scan-spares-bad check-vt check-vt-bad \
  check-util check-util-bad check-idle-power check-idle-power-bad check-rules-bad check-rules-fabric-bad check-clock check-clock-bad check-trunk-bad \
  check-metal-rules check-metal-rules-bad check-lanes check-lanes-bad

checks: check-reset-x check-vt check-util check-scan check-idle-power check-clock-final check-metal-rules

checks-bad: check-reset-x-bad check-reset-x-gate-bad check-vt-bad check-util-bad check-scan-bad check-scan-spares-bad \
  check-idle-power-bad check-rules-bad check-rules-fabric-bad check-clock-bad check-clock-spares-bad check-timing-bad \
  check-metal-rules-bad check-lanes-bad

check-reset-x:
	python3 scripts/check_reset_x.py --out $(CHECKS)/reset_x

check-reset-x-bad:
	$(call expect_failure,check-reset-x-bad,python3 scripts/check_reset_x.py \
	  --replace tests/faults/reset_x/eq_reset_sync.sv --out $(CHECKS)/reset_x_bad,unknown after reset)

check-reset-x-gate-bad:
	$(call expect_failure,check-reset-x-gate-bad,python3 scripts/check_reset_x.py \
	  --replace tests/faults/engine_gate/plumbago_eq.sv --out $(CHECKS)/reset_x_gate_bad,clock gate is wrong)

check-vt:
	python3 scripts/check_vt.py $(or $(CHECK_DB),$(BUILD)/place.odb)

check-vt-bad:
	$(call expect_failure,check-vt-bad,python3 scripts/check_vt.py tests/cases/vt_bad/netlist.v,over the limit)

check-util:
	python3 scripts/check_util.py $(or $(CHECK_DB),$(BUILD)/place.odb)

check-util-bad:
	$(call expect_failure,check-util-bad,python3 scripts/check_util.py tests/cases/util_bad/util_bad.def,from the target)

# the shift simulation takes about five minutes to build
check-scan:
	python3 scripts/check_scan.py $(SCAN_DB) $(SCAN_CHAINS) --out $(CHECKS)/scan

check-scan-bad:
	$(call expect_failure,check-scan-bad,python3 scripts/check_scan.py $(SCAN_DB) $(SCAN_CHAINS) \
	  --fault tests/faults/scan/skip_flop.tcl --out $(CHECKS)/scan_bad,do not shift as recorded)

# a spare flop stitched into chain 3
check-scan-spares-bad:
	$(call expect_failure,check-scan-spares-bad,python3 scripts/check_scan.py $(SCAN_DB) $(SCAN_CHAINS) \
	  --fault tests/cases/spares_bad/chain_spare.tcl --out $(CHECKS)/scan_spares_bad,is on a chain)

# the routed block with one break of each manufacturability rule made in memory
RULES_DB ?= $(BUILD)/final.odb

check-rules-bad:
	$(call expect_failure,check-rules-bad,python3 scripts/check_rules.py $(RULES_DB) \
	  --fault tests/faults/rules/four_breaks.py,4 of 4 rules broken)

# the trunk of fabric_clk, the second clock, given a piece of M5 wire under its root net
check-rules-fabric-bad:
	$(call expect_failure,check-rules-fabric-bad,python3 scripts/check_rules.py $(RULES_DB) \
	  --fault tests/cases/fabric_trunk_bad/low_wire.py,trunk wire below M6: fabric_clk)

# the trunk jog stage's check around each moved jog, given every jog on the M7 track at x 126.032 um,
# which crosses a VSS via stack at the one jog of build R12's recovered database
TRUNK_BAD_DIR := $(CHECKS)/trunk_bad
check-trunk-bad:
	@rm -rf $(TRUNK_BAD_DIR); mkdir -p $(TRUNK_BAD_DIR)
	@ln -s $(abspath $(BUILD)/recover.odb) $(TRUNK_BAD_DIR)/recover.odb
	$(call expect_failure,check-trunk-bad,{ STAGE_DIR=$(TRUNK_BAD_DIR) TRUNK_INPUT=recover.odb TRUNK_FORCE_TRACK=126032 $(OPENROAD_PY) flow/trunk.py && \
	  STAGE_DIR=$(TRUNK_BAD_DIR) $(OPENROAD) flow/trunk_check.tcl; },router marker(s) around the moved jogs)

# the gate-level bench of the latest database takes about 15 minutes to build and run, most of it in
# the workload run, so these targets stay out of CI
POWER_DB ?= $(or $(CHECK_DB),$(BUILD)/place.odb)
POWER_SPEF ?= $(if $(filter %/final.odb,$(POWER_DB)),$(wildcard $(BUILD)/plumbago_eq_SS.spef))
POWER_ARGS = $(POWER_DB) $(if $(POWER_SPEF),--spef $(POWER_SPEF))

check-idle-power:
	python3 scripts/check_idle_power.py $(POWER_ARGS) --out $(CHECKS)/idle_power

check-idle-power-bad:
	$(call expect_failure,check-idle-power-bad,python3 scripts/check_idle_power.py $(POWER_ARGS) \
	  --fault tests/faults/idle_power/spares_clocked.tcl --out $(CHECKS)/idle_power_bad,over its share)

# clock tree figures that sign-off does not measure, on the tree or a routed database
CLOCK_DB ?= $(BUILD)/cts.odb
CLOCK_SPEF ?=

check-clock:
	python3 scripts/check_clock.py $(CLOCK_DB) $(if $(CLOCK_SPEF),--spef $(CLOCK_SPEF)) --out $(CHECKS)/clock

check-clock-bad:
	$(call expect_failure,check-clock-bad,python3 scripts/check_clock.py tests/cases/clock_bad/facts.json,after the register mean)

check-clock-spares-bad:
	$(call expect_failure,check-clock-spares-bad,python3 scripts/check_clock.py tests/cases/clock_bad/facts.json \
	  --spares tests/cases/clock_bad/spares.csv,spare flops are clocked)

# the flow's timing against sign-off's, endpoint by endpoint
check-timing-bad:
	$(call expect_failure,check-timing-bad,python3 scripts/compare_timing.py tests/cases/timing_bad/flow \
	  tests/cases/timing_bad/signoff --modes func --corners SS,differ by more than 5 ps)

# rules of the upper metal on every shape of the final GDS, which sign-off's DRC reads in windows only
METAL_GDS ?= $(BUILD)/final.gds
check-metal-rules:
	$(PYTHON_EXE) scripts/check_metal_rules.py $(METAL_GDS)

# a bend on M6 and M7, two M6 tips too close, a short M9 edge, a tip-to-side and a tip-to-tip gap on M8 and
# M9 and a V8 cut without M9
check-metal-rules-bad:
	$(call expect_failure,check-metal-rules-bad,$(PYTHON_EXE) scripts/check_metal_rules.py \
	  --shapes tests/cases/metal_rules_bad/shapes.txt,7 of 25 rules broken)

# the bench at LANES 7 and 10, with the banks laid out for each
check-lanes:
	python3 scripts/check_lanes.py --out $(CHECKS)/lanes

# the group adders' lane-range test in eq_combine inverted, which changes no output at 8 lanes
check-lanes-bad:
	$(call expect_failure,check-lanes-bad,python3 scripts/check_lanes.py --lanes 10 --tests workload \
	  --mutate tests/cases/lanes_bad/combine_group_split.txt --out $(CHECKS)/lanes_bad,ext_llr of block)
