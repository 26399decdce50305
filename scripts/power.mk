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
