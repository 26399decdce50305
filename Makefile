BUILD := build/plumbago_eq
SCRATCH := build/flow
PLATFORM := $(FLOW_HOME)/platforms/asap7

export FLOW_DIR := flow
export LIB_DIR := $(BUILD)/lib
export FUNC_SDC := constraints/func.sdc
export TMPDIR := /tmp
export CLOCK_PERIOD_PS := 909
export CORE_UTILIZATION ?= 0.53
export PLACE_DENSITY ?= 0.62

RTL := rtl/eq_pkg.sv $(filter-out rtl/eq_pkg.sv,$(sort $(wildcard rtl/*.sv)))
OPENROAD := openroad -exit -no_init -threads 4
# placement, tree and global route take eight threads too, each stage at its own fixed count
OPENROAD_WIDE := THREADS=8 openroad -exit -no_init -threads 8
OPENROAD_PY := openroad -python -exit -no_init -threads 1
# detailed routing is most of the run, so it takes eight threads; every stage keeps its own fixed count,
# so that a rerun repeats exactly
OPENROAD_ROUTE := openroad -exit -no_init -threads 8
SETUP := flow/setup.tcl flow/rules.tcl

# a stage runs only when the hash of its inputs differs from the one stored with its checkpoint
# $(1) stage, $(2) input files, $(3) command
define stage
	@mkdir -p $(BUILD)
	@hash=$$( (cat $(2); env | grep -E '^(CORE_UTILIZATION|PLACE_DENSITY|CLOCK_PERIOD_PS)=' | sort) | sha256sum | cut -d' ' -f1); \
	if [ "$$hash" = "$$(cat $(BUILD)/$(1).stamp 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(BUILD)/$(1).stamp; \
	  echo "$(1): running"; \
	  start=$$(date +%s); \
	  $(3) > $(BUILD)/$(1).log 2>&1 || { tail -20 $(BUILD)/$(1).log; echo "$(1): failed, see $(BUILD)/$(1).log"; exit 1; }; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	  echo $$hash > $(BUILD)/$(1).stamp; \
	fi
endef

.PHONY: all picture pictures libs synth floorplan pdn power-sources scan place place-quick ci early early-quick check-floorplan check-floorplan-quick \
  check-floorplan-bad ci-function ci-flow ci-lanes sizing signoff cts grt route eco recover final views check-rules check-clock-final project-checks clean

all: place

# run-time copies of the Liberty files, unpacked for Yosys and ABC
# the stage is keyed on its own script, so that an edit elsewhere in this file leaves the copies alone
libs:
	$(call stage,libs,flow/libs.sh,flow/libs.sh $(PLATFORM) $(LIB_DIR))

synth: libs
	$(call stage,synth,$(RTL) flow/synth.tcl,\
	  STAGE_DIR=$(BUILD) SYNTH_FILES="$(RTL)" yosys -q -l $(BUILD)/synth.yosys.log -c flow/synth.tcl)
	@grep -A3 "Chip area" $(BUILD)/synth_stat.txt | head -2
	@if grep -q "Recoding FSM" $(BUILD)/synth.yosys.log; then echo "synth: a state machine was recoded"; exit 1; fi

floorplan: synth
	$(call stage,floorplan,$(BUILD)/synth.v flow/floorplan.tcl $(SETUP),\
	  STAGE_DIR=$(BUILD) NETLIST=$(BUILD)/synth.v $(OPENROAD) flow/floorplan.tcl)

pdn: floorplan
	$(call stage,pdn,$(BUILD)/floorplan.odb flow/pdn.tcl $(SETUP),\
	  STAGE_DIR=$(BUILD) $(OPENROAD) flow/pdn.tcl)

# bump pads over the block and their feed points for the sign-off configuration, from the grid
power-sources: pdn
	STAGE_DIR=$(BUILD) $(OPENROAD) flow/power_sources.tcl
	@echo "power sources written to $(BUILD)/power_sources.toml, pads to $(BUILD)/power_pads.csv"

scan: pdn
	$(call stage,scan,$(BUILD)/pdn.odb flow/scan.tcl flow/stitch.tcl $(SETUP),\
	  STAGE_DIR=$(BUILD) $(OPENROAD) flow/scan.tcl)

place: scan
	$(call stage,place,$(BUILD)/scan.odb flow/place.tcl flow/stitch.tcl flow/scan_enable_tree.tcl flow/spares.tcl $(FUNC_SDC) $(SETUP),\
	  STAGE_DIR=$(BUILD) PLACE_NAME=place $(OPENROAD_WIDE) flow/place.tcl)
	@cat $(BUILD)/place_summary.rpt

# quick placement for continuous integration: no timing-driven passes and no repair
place-quick: scan
	$(call stage,place_quick,$(BUILD)/scan.odb flow/place.tcl flow/stitch.tcl flow/scan_enable_tree.tcl flow/spares.tcl flow/spares.csv $(FUNC_SDC) $(SETUP),\
	  STAGE_DIR=$(BUILD) PLACE_NAME=place_quick $(OPENROAD) flow/place.tcl)
	@cat $(BUILD)/place_quick_summary.rpt

# the spare list of the placement against the committed one, which the scan and floorplan checks read;
# make spares-list takes the new list when the change is meant
.PHONY: check-spares-list spares-list
check-spares-list: place
	@if cmp -s $(BUILD)/place.spares.csv flow/spares.csv; then echo "spares: the list is unchanged"; \
	else diff flow/spares.csv $(BUILD)/place.spares.csv | head -20; echo "spares: the placed spares differ from flow/spares.csv"; exit 1; fi

spares-list: place
	cp $(BUILD)/place.spares.csv flow/spares.csv

cts: place
	$(call stage,cts,$(BUILD)/place.odb flow/cts.tcl $(FUNC_SDC) $(SETUP),\
	  STAGE_DIR=$(BUILD) CORNERS="SS FF" $(OPENROAD_WIDE) flow/cts.tcl)
	@cat $(BUILD)/cts_summary.rpt

grt: cts
	$(call stage,grt,$(BUILD)/cts.odb flow/grt.tcl $(FUNC_SDC) $(SETUP),\
	  STAGE_DIR=$(BUILD) CORNERS="SS FF" $(OPENROAD_WIDE) flow/grt.tcl)
	@cat $(BUILD)/global_route_summary.rpt

route: grt
	$(call stage,route,$(BUILD)/grt.odb flow/route.tcl $(SETUP),\
	  STAGE_DIR=$(BUILD) $(OPENROAD_ROUTE) flow/route.tcl)

# timing ECO on the routed block, in sessions that read the sign-off's constraints and parasitics
eco: route
	$(call stage,eco,$(BUILD)/route.odb flow/eco.sh flow/extract.tcl flow/eco.tcl flow/eco_route.tcl flow/eco_report.tcl flow/sram_clock.tcl flow/merge_spef.py \
	  flow/timing_session.tcl $(FUNC_SDC) $(SETUP),\
	  flow/eco.sh $(BUILD))
	@cat $(BUILD)/eco_summary.rpt

# leakage recovery on the routed block: Vt swaps by slack, judged in the timing session of the ECO, then
# each corner timed alone
recover: eco
	$(call stage,recover,$(BUILD)/eco.odb $(BUILD)/eco.spef flow/recover.tcl flow/clock_vt.tcl flow/recover_check.tcl flow/timing_session.tcl \
	  $(FUNC_SDC) $(SETUP),\
	  { STAGE_DIR=$(BUILD) $(OPENROAD) flow/recover.tcl && \
	  for corner in SS FF; do STAGE_DIR=$(BUILD) TIMING_CORNERS=$$corner $(OPENROAD) flow/recover_check.tcl || exit 1; done; })
	@cat $(BUILD)/recover_summary.rpt

# fabric_clk's trunk routed again without the spacing rule, trunk jogs up to M7 (checked by the router's
# checker around each), then the SRAM supply stacks at the edge of an M9 strap taken out, fill, names and
# the final files
final: recover
	$(call stage,final,$(BUILD)/recover.odb flow/trunk_route.tcl flow/trunk.py flow/trunk_check.tcl flow/final.tcl $(SETUP),\
	  STAGE_DIR=$(BUILD) $(OPENROAD_ROUTE) flow/trunk_route.tcl > $(BUILD)/trunk_route.log 2>&1 && \
	  STAGE_DIR=$(BUILD) $(OPENROAD_PY) flow/trunk.py && \
	  STAGE_DIR=$(BUILD) $(OPENROAD) flow/trunk_check.tcl && \
	  STAGE_DIR=$(BUILD) $(OPENROAD) flow/final.tcl)

# hand-off views: GDS, abstract, Liberty and SPEF for each corner, netlist and constraints
views: final power-sources
	$(call stage,gds,$(BUILD)/final.def flow/gds.py,\
	  $(PYTHON_EXE) flow/gds.py $(BUILD)/final.def $(BUILD)/final.gds)
	$(call stage,views,$(BUILD)/final.odb flow/views.tcl $(FUNC_SDC) $(SETUP),\
	  for corner in SS TT FF; do STAGE_DIR=$(BUILD) CORNERS=$$corner $(OPENROAD) flow/views.tcl || exit 1; done)
	@mkdir -p $(BUILD)/views
	cp $(BUILD)/final.gds $(BUILD)/plumbago_eq.lef $(BUILD)/final.v $(BUILD)/plumbago_eq_*.lib \
	  $(BUILD)/plumbago_eq_*.spef $(BUILD)/views.sdc $(BUILD)/power_pads.csv constraints/func.sdc \
	  constraints/shift.sdc $(BUILD)/views/

# release 1.1's die, rows, pins, SRAMs and supply grid, the start of sign-off's frozen check, written from
# R8d as a checkout of the release 1.1 commit builds it (make eco1-views there)
RELEASE11_DB ?= ../plumbago-1.1/build/eco1/close/final.odb

.PHONY: frozen-start
frozen-start:
	$(OPENROAD_PY) flow/write_frozen_start.py $(RELEASE11_DB) signoff/plumbago_eq_start.def \
	  "R8d, the final database of release 1.1 (build/eco1/close/final.odb, commit 54c6a5d)"

# spare clusters on the placed block
.PHONY: spares-picture
spares-picture: place
	$(OPENROAD_PY) flow/picture_spares.py $(BUILD)/place.odb flow/spares.csv $(BUILD)/spares.json
	$(PYTHON_EXE) flow/picture_draw.py $(BUILD)/spares.json $(BUILD)/spares.png

# layout picture of the placed block
picture: place
	$(call stage,picture,$(BUILD)/place.odb flow/picture.tcl flow/picture.py,\
	  STAGE_DIR=$(BUILD) $(OPENROAD) flow/picture.tcl && $(PYTHON_EXE) flow/picture.py $(BUILD)/place.def $(BUILD)/place.png)

check-floorplan: place
	$(PYTHON_EXE) scripts/check_floorplan.py $(BUILD)/place.odb

check-floorplan-quick: place-quick
	$(PYTHON_EXE) scripts/check_floorplan.py $(BUILD)/place_quick.odb

# the kept bad floorplan must be refused
check-floorplan-bad:
	@mkdir -p $(SCRATCH)
	@if $(PYTHON_EXE) scripts/check_floorplan.py tests/cases/floorplan_bad/facts.json > $(SCRATCH)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan: bad input passed"; exit 1; \
	else \
	  grep FAIL $(SCRATCH)/check_floorplan_bad.log; echo "check_floorplan: bad input refused as expected"; \
	fi

# a spare flop of the quick placement with its clock pin off its tie cell must be refused
.PHONY: check-floorplan-spares-bad
check-floorplan-spares-bad: place-quick
	$(call expect_failure,check-floorplan-spares-bad,$(PYTHON_EXE) scripts/check_floorplan.py $(BUILD)/place_quick.odb \
	  --fault tests/cases/spares_bad/untie_spare.py,spare inputs are not tied)

early: place
	signoff run signoff/plumbago_eq.toml --early $(BUILD)/place.odb --out build/signoff_early

early-quick: place-quick
	signoff run signoff/plumbago_eq.toml --early $(BUILD)/place_quick.odb --out build/signoff_early_quick

# the function checks, the quick flow and the bench at the other LANES values run side by side, each
# taking about a quarter hour at most
ci:
	$(MAKE) -j 3 --output-sync=target ci-function ci-flow ci-lanes

ci-function:
	signoff run signoff/plumbago_eq.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff_ci
	python3 -m unittest discover -s model -p 'test_*.py'
	$(MAKE) check-reset-x check-reset-x-bad check-reset-x-gate-bad check-vt-bad check-util-bad check-clock-bad check-clock-spares-bad
	$(MAKE) -j 4 mutants check-gate-activity check-gate-activity-bad

ci-lanes:
	$(MAKE) check-lanes check-lanes-bad check-metal-rules-bad

ci-flow:
	$(MAKE) place-quick
	$(MAKE) early-quick check-floorplan-quick check-floorplan-bad check-floorplan-spares-bad

# manufacturability rules on the routed block, kept beside the views
check-rules: views
	$(PYTHON_EXE) scripts/check_rules.py $(BUILD)/final.odb --out $(BUILD)/views/plumbago_eq_rules.txt

# pictures of the routed block: cells by unit, clock tree, global-route congestion and static drop
pictures: final
	$(OPENROAD_PY) flow/picture_units.py $(BUILD)/final.odb $(BUILD)/units.json
	$(PYTHON_EXE) flow/picture_draw.py $(BUILD)/units.json $(BUILD)/units.png
	$(OPENROAD_PY) flow/picture_clock.py $(BUILD)/final.odb $(BUILD)/clock.json
	$(PYTHON_EXE) flow/picture_draw.py $(BUILD)/clock.json $(BUILD)/clock.png
	$(OPENROAD_PY) flow/picture_congestion.py $(BUILD)/grt.odb $(BUILD)/congestion.json
	$(PYTHON_EXE) flow/picture_draw.py $(BUILD)/congestion.json $(BUILD)/congestion.png
	PICTURE_DB=$(BUILD)/final.odb PICTURE_SOURCES=signoff/plumbago_eq.toml PICTURE_DIR=$(BUILD)/drop \
	  $(OPENROAD) flow/picture_drop.tcl
	$(PYTHON_EXE) flow/picture_drop.py $(BUILD)/drop $(BUILD)/drop.json
	$(PYTHON_EXE) flow/picture_draw.py $(BUILD)/drop.json $(BUILD)/drop.png

# clock tree of the routed block with its extracted parasitics
check-clock-final: views
	$(MAKE) check-clock CLOCK_DB=$(BUILD)/final.odb CLOCK_SPEF=$(BUILD)/plumbago_eq_SS.spef

# the project's own checks, each on the latest database
project-checks: prove-gating prove-gating-bad check-rules check-rules-bad check-rules-fabric-bad check-trunk-bad check-floorplan check-clock-final checks checks-bad check-views \
  check-liberty-bad check-lef-bad check-lef-frozen-bad check-gate-activity check-gate-activity-bad mutants

# the whole build, the sign-off command and the project's own checks; every part runs even when
# an earlier one fails, and the target fails if any did
.PHONY: signoff signoff-run
signoff:
	@status=0; \
	$(MAKE) views || status=1; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) -k project-checks || status=1; \
	exit $$status

signoff-run: views
	signoff run signoff/plumbago_eq.toml -j 8 --record --out build/signoff_full

# trial synthesis at 7 and 10 lanes, from a copy of the package
sizing: libs
	@for lanes in 7 10; do \
	  dir=$(SCRATCH)/lanes_$$lanes; mkdir -p $$dir; \
	  sed -E "s/(parameter int LANES = )[0-9]+/\1$$lanes/" rtl/eq_pkg.sv > $$dir/eq_pkg.sv; \
	  STAGE_DIR=$$dir SYNTH_FILES="$$dir/eq_pkg.sv $(filter-out rtl/eq_pkg.sv,$(RTL))" \
	    yosys -q -l $$dir/synth.yosys.log -c flow/synth.tcl || exit 1; \
	  echo "LANES $$lanes: $$(grep -m1 'Chip area' $$dir/synth_stat.txt)"; \
	done

clean:
	rm -rf $(BUILD) $(SCRATCH) build/signoff_ci build/signoff_early build/signoff_early_quick build/signoff_full build/checks

include scripts/checks.mk
include scripts/views.mk
include scripts/proof.mk
include scripts/power.mk
include scripts/activity.mk
include scripts/mutants.mk
