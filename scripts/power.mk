BREAKDOWN := build/breakdown
BREAKDOWN_DB ?= $(BUILD)/final.odb
# a placed database has no SPEF, and its parasitics are then estimated from the placement
BREAKDOWN_SPEF ?= $(if $(filter %/final.odb,$(BREAKDOWN_DB)),$(BUILD)/plumbago_eq_SS.spef)
BREAKDOWN_NETLIST ?=
BREAKDOWN_TABLE ?= $(BREAKDOWN)/register_loads.csv
# per-instance power and report of a sign-off power run of the same database, summed beside the project's own
BREAKDOWN_SIGNOFF ?=
BREAKDOWN_SIGNOFF_REPORT ?=

.PHONY: power-breakdown register-loads power-breakdown-bad

# the RTL bench with a counter on every register enable and SRAM pin, about ten minutes
register-loads:
	python3 scripts/register_loads.py --out $(BREAKDOWN)/loads --table $(BREAKDOWN_TABLE)

# the gate-level bench of the database and four power runs on it, about 25 minutes, so it stays out of CI
power-breakdown: register-loads
	python3 scripts/power_breakdown.py $(BREAKDOWN_DB) $(if $(BREAKDOWN_SPEF),--spef $(BREAKDOWN_SPEF)) \
	  $(if $(BREAKDOWN_NETLIST),--netlist $(BREAKDOWN_NETLIST)) \
	  $(if $(BREAKDOWN_SIGNOFF),--signoff-instances $(BREAKDOWN_SIGNOFF)) \
	  $(if $(BREAKDOWN_SIGNOFF_REPORT),--signoff-report $(BREAKDOWN_SIGNOFF_REPORT)) \
	  --loads $(BREAKDOWN)/loads/loads.json --out $(BREAKDOWN)

power-breakdown-bad:
	$(call expect_failure,power-breakdown-bad,python3 scripts/power_breakdown.py \
	  --reconcile tests/cases/breakdown_bad/breakdown.json,differ from the power reports)

# trial of one step of down-sizing on the routed database with the breakdown's workload activity (run X1);
# about ten minutes, reported in its log only
DOWNSIZE_DB ?= $(BUILD)/final.odb
DOWNSIZE_SPEF ?= $(BUILD)/plumbago_eq_SS.spef
DOWNSIZE_SAIF ?= $(BREAKDOWN)/workload_run.saif
.PHONY: downsize-trial
downsize-trial:
	@mkdir -p build/downsize
	TRIAL_DB=$(DOWNSIZE_DB) TRIAL_SPEF=$(DOWNSIZE_SPEF) TRIAL_SAIF=$(DOWNSIZE_SAIF) STAGE_DIR=build/downsize \
	  $(OPENROAD) scripts/downsize_trial.tcl > build/downsize/downsize.log 2>&1 || \
	  { tail -5 build/downsize/downsize.log; echo "downsize-trial: failed"; exit 1; }
	@grep -E "^(before|after|margin)" build/downsize/downsize.log

# trial of LVT clock buffers on the routed database (run X2): SWAP = all, x16 or leaf; about ten minutes,
# then the clock check on the swapped database
CLOCK_TRIAL_SWAP ?= x16
.PHONY: clock-vt-trial
clock-vt-trial:
	@mkdir -p build/clock_vt
	SWAP=$(CLOCK_TRIAL_SWAP) TRIAL_DB=$(DOWNSIZE_DB) TRIAL_SPEF=$(DOWNSIZE_SPEF) \
	  TRIAL_IDLE_SAIF=$(BREAKDOWN)/idle_window.saif TRIAL_WORKLOAD_SAIF=$(BREAKDOWN)/workload_run.saif \
	  STAGE_DIR=build/clock_vt $(OPENROAD) scripts/clock_vt_trial.tcl > build/clock_vt/$(CLOCK_TRIAL_SWAP).log 2>&1 || \
	  { tail -5 build/clock_vt/$(CLOCK_TRIAL_SWAP).log; echo "clock-vt-trial: failed"; exit 1; }
	@grep -E "^(before|after|swapped)" build/clock_vt/$(CLOCK_TRIAL_SWAP).log | grep -v "Sequential\|Combinational"
	python3 scripts/check_clock.py build/clock_vt/clock_lvt_$(CLOCK_TRIAL_SWAP).odb --spef $(DOWNSIZE_SPEF) \
	  --lib-dir $(LIB_DIR) --out build/clock_vt/check_$(CLOCK_TRIAL_SWAP)
