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

# the layout picture in doc/images is made by this target from the placed database
doc/images/placement.png: $(FLOW_DIR)/7_detail_place.odb
	$(MAKE) layout_image
	convert $(FLOW_DIR)/layout.png -resize 640x -colors 64 $@

# sign-off's early checks of constraints and taps on the placed database
early: $(FLOW_DIR)/7_detail_place.odb
	signoff run $(CONFIG) --early $(FLOW_DIR)/7_detail_place.odb --out build/signoff/early

# continuous integration: function checks with mutants, the flow through placement, early checks,
# and the floorplan and scan check
ci: bench-full place early check_floorplan

bench-full: design-json check-model
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/function
