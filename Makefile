# odp_slice: vectors, bench, flow and sign-off
SHELL := /bin/bash
PYTHON ?= python3
CONFIG := signoff/odp_slice.toml
JOBS ?= 8

.PHONY: all cases check-model design-json bench ci signoff

all: bench

cases:
	$(PYTHON) model/gen_cases.py

check-model:
	$(PYTHON) model/check_model.py

design-json:
	$(PYTHON) scripts/design_json.py --check

# sign-off's own function checks on the RTL
bench: design-json check-model
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

include flow/flow.mk
include flow/views.mk

# the hand-off views of the final database, read back against the sign-off run of that database
views: views_read_back

# the placement picture in doc/images is drawn by unit from the placed database
doc/images/placement.png: $(FLOW_DIR)/7_detail_place.odb scripts/placement_picture.py
	openroad -python -no_init -no_splash -exit scripts/placement_picture.py $< $(FLOW_DIR)/placement.svg
	convert -font DejaVu-Sans -background white $(FLOW_DIR)/placement.svg -resize 800x -colors 64 $@

# the PCLK tree and the PCLK datapath reset trees of the final database, drawn over the floorplan
doc/images/pclk_tree.png: $(FLOW_DIR)/final.odb scripts/clock_tree_picture.py
	openroad -python -no_init -no_splash -exit scripts/clock_tree_picture.py $< $(FLOW_DIR)/pclk_tree.png
	convert $(FLOW_DIR)/pclk_tree.png -resize 800x -colors 64 $@

doc/images/reset_tree.png: $(FLOW_DIR)/final.odb scripts/reset_tree_picture.py
	openroad -python -no_init -no_splash -exit scripts/reset_tree_picture.py $< $(FLOW_DIR)/reset_tree.png
	convert $(FLOW_DIR)/reset_tree.png -resize 800x -colors 64 $@

doc/images/routed.png: $(FLOW_DIR)/final.png
	convert $(FLOW_DIR)/final.png -resize 640x -colors 64 $@

# sign-off's early checks of constraints and taps on the placed database
early: $(FLOW_DIR)/7_detail_place.odb
	signoff run $(CONFIG) --early $(FLOW_DIR)/7_detail_place.odb --out build/signoff/early

# continuous integration: function checks with mutants, the flow through placement, early checks,
# and the floorplan and scan check
ci: bench-full place early check_floorplan

bench-full: design-json check-model
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/function

# The whole sign-off from a clean checkout: every stage of the flow to GDS, sign-off's checks, then the project's
# own checks. A failing check does not stop the others, so that every report is left; the target fails after.
signoff: final
	@status=0; \
	signoff run $(CONFIG) -j $(JOBS) --out build/signoff/full || status=1; \
	$(PYTHON) scripts/run_restart.py || status=1; $(PYTHON) scripts/run_restart.py --netlist $(FLOW_DIR)/final.v || status=1; \
	$(PYTHON) scripts/run_reset_x.py || status=1; \
	$(PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/7_detail_place.odb || status=1; \
	$(PYTHON) scripts/check_floorplan.py --routed $(FLOW_DIR)/final.odb || status=1; \
	$(PYTHON) scripts/clock_report.py $(FLOW_DIR)/final.odb || status=1; \
	$(PYTHON) scripts/reset_report.py $(FLOW_DIR)/final.odb || status=1; \
	openroad -python -no_init -no_splash -exit scripts/spare_report.py $(FLOW_DIR)/final.odb || status=1; \
	$(PYTHON) scripts/run_scan_shift.py $(FLOW_DIR)/final.odb || status=1; \
	exit $$status

# A metal-only change on a scratch copy of a routed, filled database, routed as an ECO round routes, then
# sign-off's frozen check of the result against that database. ECO_TRIAL_EDITS=standin makes edits of the
# same kinds on a database without spare cells.
ECO_TRIAL_DB ?= $(FLOW_DIR)/12_fill.odb
ECO_TRIAL_DIR ?= build/eco_trial
ECO_TRIAL_EDITS ?= spare

.PHONY: eco_trial
eco_trial:
	rm -rf $(ECO_TRIAL_DIR) && mkdir -p $(ECO_TRIAL_DIR)/logs
	cp $(ECO_TRIAL_DB) $(ECO_TRIAL_DIR)/start.odb
	$(FLOW_OPENROAD) $(FLOW_ENV) FLOW_DIR=$(ECO_TRIAL_DIR) FLOW_THREADS=$(FLOW_THREADS) ECO_TRIAL_DB=$(ECO_TRIAL_DB) \
	  ECO_TRIAL_EDITS=$(ECO_TRIAL_EDITS) setarch $(shell uname -m) -R openroad -no_init -no_splash -exit -threads 1 \
	  scripts/eco_trial.tcl > $(ECO_TRIAL_DIR)/logs/eco_trial.log 2>&1 || { tail -20 $(ECO_TRIAL_DIR)/logs/eco_trial.log; exit 1; }
	@cat $(ECO_TRIAL_DIR)/reports/eco_trial.txt
	signoff run $(ECO_TRIAL_DIR)/eco_trial.toml --only frozen --out build/signoff/$(notdir $(ECO_TRIAL_DIR))
