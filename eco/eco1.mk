# ECO 1, the variance reading, on release 1.0.1's routed database
ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_RTL = $(ECO1_SRC)/rtl/eq_pkg.sv $(filter-out $(ECO1_SRC)/rtl/eq_pkg.sv,$(sort $(wildcard $(ECO1_SRC)/rtl/*.sv)))

.PHONY: eco1-src

# frozen RTL and bench with the ECO's patches, in a copy
eco1-src:
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	@cp -r rtl tb $(ECO1_SRC)/
	@for patch in eco/*.patch; do patch -p1 -s -d $(ECO1_SRC) < $$patch || exit 1; done
	@echo "eco1-src: $(words $(wildcard eco/*.patch)) patches applied in $(ECO1_SRC)"

# a stage of the ECO runs only when the hash of its inputs differs from the one stored with its result
# $(1) stage, $(2) input files, $(3) command
define eco1_stage
	@mkdir -p $(ECO1)
	@hash=$$(cat $(2) | sha256sum | cut -d' ' -f1); \
	if [ "$$hash" = "$$(cat $(ECO1)/$(1).stamp 2>/dev/null)" ]; then \
	  echo "eco1 $(1): inputs unchanged"; \
	else \
	  rm -f $(ECO1)/$(1).stamp; \
	  echo "eco1 $(1): running"; \
	  start=$$(date +%s); \
	  $(3) > $(ECO1)/$(1).log 2>&1 || { tail -20 $(ECO1)/$(1).log; echo "eco1 $(1): failed, see $(ECO1)/$(1).log"; exit 1; }; \
	  echo "eco1 $(1): done in $$(( $$(date +%s) - start )) s"; \
	  echo $$hash > $(ECO1)/$(1).stamp; \
	fi
endef

.PHONY: eco1-synth eco1 eco1-views eco1-picture

# the patched RTL through the frozen synthesis script
eco1-synth: libs eco1-src
	$(call eco1_stage,synth,$(ECO1_RTL) flow/synth.tcl,\
	  STAGE_DIR=$(ECO1) SYNTH_FILES="$(ECO1_RTL)" yosys -q -l $(ECO1)/synth.yosys.log -c flow/synth.tcl)
	@grep -A3 "Chip area" $(ECO1)/synth_stat.txt | head -2

# the functional ECO on release 1.0.1's final database
# the routed ECO closes timing on its own extracted parasitics in a round of its own, in $(ECO1_OUT)
ECO1_OUT := $(ECO1)/close
ECO1_CLOSE_SCRIPTS := eco/eco1_close.sh eco/eco1_extract.tcl eco/eco1_close.tcl eco/eco1_footprint.tcl eco/eco1_fill.tcl \
  flow/eco_route.tcl flow/timing_session.tcl flow/merge_spef.py $(FUNC_SDC) $(SETUP)
ECO1_SCRIPTS := eco/eco1.sh eco/eco1_aliases.txt eco/eco1_plan.py eco/eco1_apply.py eco/eco1_place.tcl eco/eco1_fill.tcl flow/eco_route.tcl \
  flow/timing_session.tcl flow/merge_spef.py $(FUNC_SDC) $(SETUP)

eco1: views eco1-synth
	$(call eco1_stage,eco,$(BUILD)/final.odb $(BUILD)/synth.v $(BUILD)/place.chains $(BUILD)/plumbago_eq_SS.spef \
	  $(ECO1)/synth.v $(ECO1_SCRIPTS),eco/eco1.sh $(BUILD) $(ECO1))
	@cat $(ECO1)/eco.log | grep -E "eco1_plan: [0-9]|gates swept|cells added|nets rerouted|fillers kept|removed or resized"
	$(call eco1_stage,close,$(ECO1)/final.odb $(ECO1_CLOSE_SCRIPTS),eco/eco1_close.sh $(ECO1) $(ECO1_OUT))
	@grep -E "^(routed|repair round|footprint round|cells added|nets rerouted)|fillers kept" $(ECO1)/close.log
	@# the closing round changes no chain, so the edit's chain record goes beside the closed database
	@cp $(ECO1)/final.chains $(ECO1_OUT)/final.chains
	@{ sed 's/$$/ swept/' $(ECO1)/eco1_swept.txt; sed 's/$$/ filler/' $(ECO1_OUT)/eco1_removed_fillers.txt; \
	  sed 's/$$/ resized/' $(ECO1_OUT)/eco1_resized.txt; } | LC_ALL=C sort > $(ECO1_OUT)/eco1_start_changes.txt
	@if ! cmp -s $(ECO1_OUT)/eco1_start_changes.txt eco/eco1_changed_cells.txt; then \
	  echo "eco1: the start cells that the ECO removed or resized differ from eco/eco1_changed_cells.txt"; exit 1; fi

# hand-off views of the ECO's database
eco1-views: eco1
	$(call eco1_stage,gds,$(ECO1_OUT)/final.def flow/gds.py,\
	  $(PYTHON_EXE) flow/gds.py $(ECO1_OUT)/final.def $(ECO1_OUT)/final.gds)
	$(call eco1_stage,views,$(ECO1_OUT)/final.odb flow/views.tcl scripts/write_views_sdc.tcl scripts/check_views_sdc.tcl \
	  $(FUNC_SDC) $(SETUP),\
	  for corner in SS TT FF; do STAGE_DIR=$(ECO1_OUT) CORNERS=$$corner $(OPENROAD) flow/views.tcl && \
	    STAGE_DIR=$(ECO1_OUT) CORNERS=$$corner $(OPENROAD) scripts/write_views_sdc.tcl && \
	    STAGE_DIR=$(ECO1_OUT) CORNERS=$$corner sta -no_init -no_splash -exit scripts/check_views_sdc.tcl || exit 1; done)
	@mkdir -p $(ECO1_OUT)/views
	cp $(ECO1_OUT)/final.gds $(ECO1_OUT)/plumbago_eq.lef $(ECO1_OUT)/final.v $(ECO1_OUT)/plumbago_eq_*.lib \
	  $(ECO1_OUT)/plumbago_eq_*.spef $(ECO1_OUT)/views_SS.sdc $(ECO1_OUT)/views_TT.sdc $(ECO1_OUT)/views_FF.sdc $(BUILD)/power_pads.csv \
	  $(ECO1_OUT)/views/

# the standalone constraints' check refuses a copy whose reference pins are gone
eco1-check-views-sdc-bad:
	$(call expect_failure,eco1-check-views-sdc-bad,env STAGE_DIR=$(ECO1_OUT) CORNERS=SS VIEWS_SDC=tests/cases/views_sdc_bad/views_SS.sdc \
	  sta -no_init -no_splash -exit scripts/check_views_sdc.tcl,port slacks differ)

# the project's own checks on the ECO's database, each beside its kept bad input
ECO1_CHECKS := build/checks/eco1
ECO1_REPLACED := $(addprefix --replace $(ECO1_SRC)/rtl/,eq_sequencer.sv eq_core_cfg.sv eq_ahb_regs.sv plumbago_eq.sv)

.PHONY: eco1-project-checks eco1-check-reset-x eco1-check-scan eco1-check-scan-bad eco1-check-rules eco1-check-rules-bad \
  eco1-check-clock eco1-check-vt eco1-check-util eco1-check-idle-power eco1-check-views eco1-check-views-sdc-bad

eco1-project-checks: eco1-check-reset-x eco1-check-scan eco1-check-scan-bad eco1-check-rules eco1-check-rules-bad \
  eco1-check-clock eco1-check-vt eco1-check-util eco1-check-idle-power eco1-check-views eco1-check-views-sdc-bad

eco1-check-reset-x: eco1-src
	python3 scripts/check_reset_x.py $(ECO1_REPLACED) --out $(ECO1_CHECKS)/reset_x

eco1-check-scan:
	python3 scripts/check_scan.py $(ECO1_OUT)/final.odb --out $(ECO1_CHECKS)/scan

eco1-check-scan-bad:
	$(call expect_failure,eco1-check-scan-bad,python3 scripts/check_scan.py $(ECO1_OUT)/final.odb \
	  --fault tests/faults/scan/skip_flop.tcl --out $(ECO1_CHECKS)/scan_bad,do not shift as recorded)

eco1-check-rules:
	$(PYTHON_EXE) scripts/check_rules.py $(ECO1_OUT)/final.odb --out $(ECO1_OUT)/views/plumbago_eq_rules.txt

eco1-check-rules-bad:
	$(call expect_failure,eco1-check-rules-bad,python3 scripts/check_rules.py $(ECO1_OUT)/final.odb \
	  --fault tests/faults/rules/four_breaks.py,4 of 4 rules broken)

eco1-check-clock:
	python3 scripts/check_clock.py $(ECO1_OUT)/final.odb --spef $(ECO1_OUT)/plumbago_eq_SS.spef --lib-dir $(LIB_DIR) \
	  --out $(ECO1_CHECKS)/clock

eco1-check-vt:
	python3 scripts/check_vt.py $(ECO1_OUT)/final.odb

eco1-check-util:
	python3 scripts/check_util.py $(ECO1_OUT)/final.odb

eco1-check-idle-power:
	python3 scripts/check_idle_power.py $(ECO1_OUT)/final.odb --spef $(ECO1_OUT)/plumbago_eq_SS.spef --out $(ECO1_CHECKS)/idle_power

# the Liberty check reads the build folder's constraints, which source the sign-off helper; the hand-off
# folder holds only the standalone ones
eco1-check-views:
	$(MAKE) check-views VIEWS_DIR=$(ECO1_OUT) VIEWS_DB=$(ECO1_OUT)/final.odb CHECKS=$(ECO1_CHECKS)

# the ECO's cells against its start: added, resized and swept
eco1-picture: eco1
	$(OPENROAD_PY) eco/picture_eco1.py $(ECO1_OUT)/final.odb $(ECO1)/start_cells.txt $(ECO1_OUT)/eco1_resized.txt \
	  $(ECO1)/eco1_swept.txt $(ECO1)/eco1_picture.json
	$(PYTHON_EXE) flow/picture_draw.py $(ECO1)/eco1_picture.json $(ECO1)/eco1_picture.png
