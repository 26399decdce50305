VIEWS_DIR ?= $(BUILD)
VIEWS_DB ?= $(BUILD)/final.odb
VIEW_CORNERS := SS TT FF

.PHONY: check-views check-liberty check-liberty-bad check-lef check-lef-bad check-lef-frozen check-lef-frozen-bad

check-views: check-liberty check-lef check-lef-frozen

# each corner's timing model against the routed block's own timing at that corner
check-liberty:
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
	  python3 scripts/check_liberty.py $(VIEWS_DIR)/plumbago_eq_$$corner.lib --netlist $(VIEWS_DIR)/final.v \
	    --spef $(VIEWS_DIR)/plumbago_eq_$$corner.spef --sdc $(VIEWS_DIR)/views.sdc --out $(CHECKS)/liberty || status=1; \
	done; \
	exit $$status

check-liberty-bad:
	$(call expect_failure,check-liberty-bad,python3 scripts/check_liberty.py tests/cases/liberty_bad/plumbago_eq_SS.lib \
	  --netlist $(VIEWS_DIR)/final.v --spef $(VIEWS_DIR)/plumbago_eq_SS.spef --sdc $(VIEWS_DIR)/views.sdc \
	  --out $(CHECKS)/liberty_bad,off by)

# reserved M6 and M7 tracks left open in the abstract
check-lef:
	python3 scripts/check_lef_tracks.py $(VIEWS_DIR)/plumbago_eq.lef $(VIEWS_DB)

check-lef-bad:
	@mkdir -p $(CHECKS)/lef_bad
	python3 tests/cases/lef_bad/inject_faults.py $(VIEWS_DIR)/plumbago_eq.lef $(CHECKS)/lef_bad/plumbago_eq.lef
	$(call expect_failure,check-lef-bad,python3 scripts/check_lef_tracks.py $(CHECKS)/lef_bad/plumbago_eq.lef \
	  $(VIEWS_DB),is blocked by)

# the abstract's outline and pins against release 1.1's, as the frozen check's start file holds them
FROZEN_START := signoff/plumbago_eq_start.def
check-lef-frozen:
	python3 scripts/check_lef_frozen.py $(VIEWS_DIR)/plumbago_eq.lef $(FROZEN_START)

check-lef-frozen-bad:
	@mkdir -p $(CHECKS)/lef_frozen_bad
	python3 tests/cases/lef_frozen_bad/inject_faults.py $(VIEWS_DIR)/plumbago_eq.lef $(CHECKS)/lef_frozen_bad/plumbago_eq.lef
	$(call expect_failure,check-lef-frozen-bad,python3 scripts/check_lef_frozen.py \
	  $(CHECKS)/lef_frozen_bad/plumbago_eq.lef $(FROZEN_START),2 difference(s) from release 1.1)
