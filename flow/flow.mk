FLOW_SCRIPTS := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# design
FLOW_TOP ?= odp_slice
FLOW_RTL ?= $(sort $(wildcard rtl/*.sv))
FLOW_PARAMETERS ?=
FLOW_SDC ?= constraints/odp_slice_func.sdc
FLOW_SHIFT_SDC ?= constraints/odp_slice_shift.sdc
FLOW_DIR ?= build/flow
FLOW_THREADS ?= 8
PYTHON ?= python3

# synthesis
FLOW_ABC_PERIOD_PS ?= 7270

# placement
FLOW_PLACE_DENSITY ?= 0.60
FLOW_LAYER_ADJUSTMENT ?= 0.3

# clock tree
FLOW_CTS_BUFFER_DISTANCE ?= 400

# global route
FLOW_HOLD_MARGIN ?= 0.15

FLOW_ENV = FLOW_DIR=$(FLOW_DIR) FLOW_SCRIPTS=$(FLOW_SCRIPTS) FLOW_TOP=$(FLOW_TOP) FLOW_SDC=$(FLOW_SDC) FLOW_SHIFT_SDC=$(FLOW_SHIFT_SDC) \
  FLOW_LAYER_ADJUSTMENT=$(FLOW_LAYER_ADJUSTMENT) FLOW_PLACE_DENSITY=$(FLOW_PLACE_DENSITY) \
  FLOW_CTS_BUFFER_DISTANCE=$(FLOW_CTS_BUFFER_DISTANCE)
FLOW_COMMON = $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SCRIPTS)/rc.tcl $(FLOW_SCRIPTS)/regions.tcl $(FLOW_SDC) /opt/signoff/sdc.tcl
FLOW_OPENROAD_SETTINGS = $(FLOW_TOP) $(FLOW_LAYER_ADJUSTMENT) $(FLOW_THREADS)

.PHONY: synth floorplan scan_replace pdn global_place resize detail_place place cts shift_hold global_route route_shift_hold route_hold \
  detail_route eco fill final \
  check_floorplan layout_image flow_clean flow_force

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
scan_replace: $(FLOW_DIR)/3_scan_replace.odb
pdn: $(FLOW_DIR)/4_pdn.odb
global_place: $(FLOW_DIR)/5_global_place.odb
resize: $(FLOW_DIR)/6_resize.odb
detail_place: $(FLOW_DIR)/7_detail_place.odb
place: detail_place
cts: $(FLOW_DIR)/8_cts.odb
shift_hold: $(FLOW_DIR)/9_shift_hold.odb
global_route: $(FLOW_DIR)/10_route_hold.odb
route_shift_hold: $(FLOW_DIR)/10_route_shift_hold.odb
route_hold: $(FLOW_DIR)/10_route_hold.odb
detail_route: $(FLOW_DIR)/11_detail_route.odb
fill: $(FLOW_DIR)/12_fill.odb
eco: $(FLOW_DIR)/14_eco.odb
final: $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.png

# A stage reruns only when the content of its inputs or its settings changes: its signature file is
# rewritten, and so made newer than the stage's result, only when the hashes differ from the last run.
define flow_signature
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out flow_force,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The detailed placer's result depends on where the heap lies, which address randomization, the working
# directory, the environment and multithreaded work earlier in the session all move (runs/repeatability.rst).
# Every session runs through fixed_run.sh, with randomization off and on one thread up to the detailed
# router, which takes FLOW_THREADS.
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
FLOW_OPENROAD = $(FLOW_SCRIPTS)/fixed_run.sh PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME)

# Runs a stage's script and keeps its log. $(1) is the script, $(2) the log's name, $(3) more settings.
define flow_openroad
	@mkdir -p $(FLOW_DIR)/logs
	$(FLOW_OPENROAD) $(FLOW_ENV) FLOW_THREADS=$(FLOW_THREADS) $(3) setarch $(shell uname -m) -R openroad -no_init -no_splash -exit -threads 1 $(FLOW_SCRIPTS)/$(1) \
	  > $(FLOW_DIR)/logs/$(2).log 2>&1 || { tail -20 $(FLOW_DIR)/logs/$(2).log; exit 1; }
endef

$(FLOW_DIR)/1_synth.sig: $(FLOW_RTL) $(FLOW_SCRIPTS)/synth.tcl $(FLOW_SCRIPTS)/abc.script flow_force
	$(call flow_signature,$(FLOW_TOP) $(FLOW_PARAMETERS) $(FLOW_ABC_PERIOD_PS))

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.sig
	@mkdir -p $(FLOW_DIR)/logs
	FLOW_TOP=$(FLOW_TOP) FLOW_RTL="$(FLOW_RTL)" FLOW_PARAMETERS="$(FLOW_PARAMETERS)" FLOW_REPORTS=$(FLOW_DIR)/reports \
	  FLOW_SCRIPTS=$(FLOW_SCRIPTS) FLOW_ABC_PERIOD_PS=$(FLOW_ABC_PERIOD_PS) FLOW_NETLIST=$@ \
	  yosys -q -l $(FLOW_DIR)/logs/1_synth.log -c $(FLOW_SCRIPTS)/synth.tcl > /dev/null
	@cat $(FLOW_DIR)/reports/synth_cells.txt

$(FLOW_DIR)/2_floorplan.sig: $(FLOW_DIR)/1_synth.v $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SCRIPTS)/spares.tcl $(FLOW_COMMON) flow_force
	$(call flow_signature,$(FLOW_OPENROAD_SETTINGS))

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.sig
	$(call flow_openroad,floorplan.tcl,2_floorplan)

$(FLOW_DIR)/1_synth_wrappers.txt: $(FLOW_DIR)/1_synth.v ;

$(FLOW_DIR)/3_scan_replace.sig: $(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/1_synth_wrappers.txt $(FLOW_SCRIPTS)/scan_replace.tcl $(FLOW_SCRIPTS)/spares.tcl $(FLOW_COMMON) flow_force
	$(call flow_signature,$(FLOW_OPENROAD_SETTINGS))

$(FLOW_DIR)/3_scan_replace.odb: $(FLOW_DIR)/3_scan_replace.sig
	$(call flow_openroad,scan_replace.tcl,3_scan_replace)

$(FLOW_DIR)/4_pdn.sig: $(FLOW_DIR)/3_scan_replace.odb $(FLOW_SCRIPTS)/pdn.tcl $(FLOW_COMMON) flow_force
	$(call flow_signature,$(FLOW_OPENROAD_SETTINGS))

$(FLOW_DIR)/4_pdn.odb: $(FLOW_DIR)/4_pdn.sig
	$(call flow_openroad,pdn.tcl,4_pdn)

$(FLOW_DIR)/5_global_place.sig: $(FLOW_DIR)/4_pdn.odb $(FLOW_DIR)/1_synth_wrappers.txt $(FLOW_SCRIPTS)/global_place.tcl $(FLOW_SCRIPTS)/scan_stitch.tcl $(FLOW_COMMON) flow_force
	$(call flow_signature,$(FLOW_OPENROAD_SETTINGS) $(FLOW_PLACE_DENSITY))

$(FLOW_DIR)/5_global_place.odb: $(FLOW_DIR)/5_global_place.sig
	$(call flow_openroad,global_place.tcl,5_global_place)

$(FLOW_DIR)/6_resize.sig: $(FLOW_DIR)/5_global_place.odb $(FLOW_SCRIPTS)/resize.tcl $(FLOW_SCRIPTS)/reset_tree.tcl $(FLOW_COMMON) flow_force
	$(call flow_signature,$(FLOW_OPENROAD_SETTINGS))

$(FLOW_DIR)/6_resize.odb: $(FLOW_DIR)/6_resize.sig
	$(call flow_openroad,resize.tcl,6_resize)

$(FLOW_DIR)/7_detail_place.sig: $(FLOW_DIR)/6_resize.odb $(FLOW_SCRIPTS)/detail_place.tcl $(FLOW_SCRIPTS)/spares.tcl $(FLOW_COMMON) flow_force
	$(call flow_signature,$(FLOW_OPENROAD_SETTINGS))

$(FLOW_DIR)/7_detail_place.odb: $(FLOW_DIR)/7_detail_place.sig
	$(call flow_openroad,detail_place.tcl,7_detail_place)
	@cat $(FLOW_DIR)/reports/7_detail_place.txt

$(FLOW_DIR)/8_cts.sig: $(FLOW_DIR)/7_detail_place.odb $(FLOW_SCRIPTS)/cts.tcl $(FLOW_COMMON) flow_force
	$(call flow_signature,$(FLOW_OPENROAD_SETTINGS) $(FLOW_CTS_BUFFER_DISTANCE))

$(FLOW_DIR)/8_cts.odb: $(FLOW_DIR)/8_cts.sig
	$(call flow_openroad,cts.tcl,8_cts)
	@cat $(FLOW_DIR)/reports/8_cts.txt

$(FLOW_DIR)/9_shift_hold.sig: $(FLOW_DIR)/8_cts.odb $(FLOW_SCRIPTS)/shift_hold.tcl $(FLOW_SHIFT_SDC) $(FLOW_COMMON) flow_force
	$(call flow_signature,$(FLOW_OPENROAD_SETTINGS))

$(FLOW_DIR)/9_shift_hold.odb: $(FLOW_DIR)/9_shift_hold.sig
	$(call flow_openroad,shift_hold.tcl,9_shift_hold)
	@cat $(FLOW_DIR)/reports/9_shift_hold.txt

$(FLOW_DIR)/10_global_route.sig: $(FLOW_DIR)/9_shift_hold.odb $(FLOW_SCRIPTS)/global_route.tcl $(FLOW_COMMON) flow_force
	$(call flow_signature,$(FLOW_OPENROAD_SETTINGS) $(FLOW_HOLD_MARGIN))

$(FLOW_DIR)/10_global_route.odb: $(FLOW_DIR)/10_global_route.sig
	$(call flow_openroad,global_route.tcl,10_global_route,FLOW_HOLD_MARGIN=$(FLOW_HOLD_MARGIN))
	@cat $(FLOW_DIR)/reports/10_global_route.txt

# Global route repairs the functional mode. Shift-mode hold is then repaired on the same routes in a
# session of that mode, and a last session of the functional mode repairs what its buffers broke, hold last.
$(FLOW_DIR)/10_route_shift_hold.sig: $(FLOW_DIR)/10_global_route.odb $(FLOW_SCRIPTS)/route_shift_hold.tcl $(FLOW_SHIFT_SDC) $(FLOW_COMMON) flow_force
	$(call flow_signature,$(FLOW_OPENROAD_SETTINGS) $(FLOW_HOLD_MARGIN))

$(FLOW_DIR)/10_route_shift_hold.odb: $(FLOW_DIR)/10_route_shift_hold.sig
	$(call flow_openroad,route_shift_hold.tcl,10_route_shift_hold,FLOW_HOLD_MARGIN=$(FLOW_HOLD_MARGIN))
	@cat $(FLOW_DIR)/reports/10_route_shift_hold.txt

$(FLOW_DIR)/10_route_hold.sig: $(FLOW_DIR)/10_route_shift_hold.odb $(FLOW_SCRIPTS)/route_hold.tcl $(FLOW_COMMON) flow_force
	$(call flow_signature,$(FLOW_OPENROAD_SETTINGS) $(FLOW_HOLD_MARGIN))

$(FLOW_DIR)/10_route_hold.odb: $(FLOW_DIR)/10_route_hold.sig
	$(call flow_openroad,route_hold.tcl,10_route_hold,FLOW_HOLD_MARGIN=$(FLOW_HOLD_MARGIN))
	@cat $(FLOW_DIR)/reports/10_route_hold.txt

$(FLOW_DIR)/11_detail_route.sig: $(FLOW_DIR)/10_route_hold.odb $(FLOW_SCRIPTS)/detail_route.tcl $(FLOW_COMMON) flow_force
	$(call flow_signature,$(FLOW_OPENROAD_SETTINGS))

$(FLOW_DIR)/11_detail_route.odb: $(FLOW_DIR)/11_detail_route.sig
	$(call flow_openroad,detail_route.tcl,11_detail_route)
	@cat $(FLOW_DIR)/reports/11_detail_route.txt

$(FLOW_DIR)/12_fill.sig: $(FLOW_DIR)/11_detail_route.odb $(FLOW_SCRIPTS)/fill.tcl $(FLOW_COMMON) flow_force
	$(call flow_signature,$(FLOW_OPENROAD_SETTINGS))

$(FLOW_DIR)/12_fill.odb: $(FLOW_DIR)/12_fill.sig
	$(call flow_openroad,fill.tcl,12_fill)

$(FLOW_DIR)/12_skew.sig: $(FLOW_DIR)/12_fill.odb $(FLOW_SCRIPTS)/skew.tcl $(FLOW_SCRIPTS)/eco_common.tcl $(FLOW_COMMON) flow_force
	$(call flow_signature,$(FLOW_OPENROAD_SETTINGS))

$(FLOW_DIR)/12_skew.odb: $(FLOW_DIR)/12_skew.sig
	$(call flow_openroad,skew.tcl,12_skew)
	@cat $(FLOW_DIR)/reports/12_skew.txt

# An ECO round extracts the filled database as sign-off extracts it and times it in both modes. With
# nothing missed it passes its input on. Otherwise it repairs slew, load and setup in the functional mode,
# then hold in the shift mode and last in the functional mode, routes the nets it touched and fills again.
# A round also writes final.odb, final.def and final.v. Its figures in both modes, from an extraction
# before and after it, must not come out worse: a round that fails eco_judge.py is recorded in its report
# and marked rejected, and its input goes on in its place. A round whose input was passed on unchanged
# would repeat it exactly, so it is passed over. $(1) is the database read, $(2) the one written.
define flow_eco
	@rm -f $(FLOW_DIR)/$(2).rejected $(FLOW_DIR)/$(2).clean
	@for mark in rejected clean; do if [ -f $(FLOW_DIR)/$(1).$$mark ]; then \
	  echo "$(2): input $(1) is unchanged by its round ($$mark), passed over"; \
	  $(MAKE) --no-print-directory -f flow/flow.mk FLOW_DIR=$(FLOW_DIR) flow_eco_reject FLOW_ECO_IN=$(1) FLOW_ECO_OUT=$(2) \
	  && touch $(FLOW_DIR)/$(2).$$mark; exit $$?; fi; done; \
	$(MAKE) --no-print-directory -f flow/flow.mk FLOW_DIR=$(FLOW_DIR) flow_eco_round FLOW_ECO_IN=$(1) FLOW_ECO_OUT=$(2)
endef

# Sign-off times each mode and corner in a session of its own, and so does the round's report. $(1) is the
# database, $(2) the report's name.
define flow_eco_report
	@rm -f $(FLOW_DIR)/reports/$(2).txt $(FLOW_DIR)/reports/$(2)_ports.txt
	$(call flow_openroad,eco_report.tcl,$(2)_func_slow,FLOW_REPORT_MODE=func FLOW_REPORT_CORNER=slow FLOW_REPORT_DB=$(1) FLOW_REPORT_FILE=$(2).txt)
	$(call flow_openroad,eco_report.tcl,$(2)_func_typ,FLOW_REPORT_MODE=func FLOW_REPORT_CORNER=typ FLOW_REPORT_DB=$(1) FLOW_REPORT_FILE=$(2).txt)
	$(call flow_openroad,eco_report.tcl,$(2)_func_fast,FLOW_REPORT_MODE=func FLOW_REPORT_CORNER=fast FLOW_REPORT_DB=$(1) FLOW_REPORT_FILE=$(2).txt)
	$(call flow_openroad,eco_report.tcl,$(2)_shift_slow,FLOW_REPORT_MODE=shift FLOW_REPORT_CORNER=slow FLOW_REPORT_DB=$(1) FLOW_REPORT_FILE=$(2).txt)
	$(call flow_openroad,eco_report.tcl,$(2)_shift_typ,FLOW_REPORT_MODE=shift FLOW_REPORT_CORNER=typ FLOW_REPORT_DB=$(1) FLOW_REPORT_FILE=$(2).txt)
	$(call flow_openroad,eco_report.tcl,$(2)_shift_fast,FLOW_REPORT_MODE=shift FLOW_REPORT_CORNER=fast FLOW_REPORT_DB=$(1) FLOW_REPORT_FILE=$(2).txt)
endef

.PHONY: flow_eco_round flow_eco_sessions flow_eco_repair flow_eco_reject
flow_eco_round:
	$(call flow_openroad,extract.tcl,$(FLOW_ECO_OUT)_extract_before,FLOW_EXTRACT_DB=$(FLOW_DIR)/$(FLOW_ECO_IN).odb FLOW_EXTRACT_SPEF=$(FLOW_DIR)/$(FLOW_ECO_IN).spef)
	@rm -f $(FLOW_DIR)/reports/$(FLOW_ECO_OUT)_after.txt $(FLOW_DIR)/reports/$(FLOW_ECO_OUT)_after_ports.txt
	$(call flow_eco_report,$(FLOW_ECO_IN),$(FLOW_ECO_OUT)_before)
	@$(PYTHON) $(FLOW_SCRIPTS)/eco_judge.py $(FLOW_DIR)/reports/$(FLOW_ECO_OUT)_before.txt > $(FLOW_DIR)/reports/$(FLOW_ECO_OUT)_needed.txt
	@cat $(FLOW_DIR)/reports/$(FLOW_ECO_OUT)_needed.txt
	@if grep -q "^ECO round CLEAN" $(FLOW_DIR)/reports/$(FLOW_ECO_OUT)_needed.txt; then \
	  echo "$(FLOW_ECO_OUT): nothing to repair, $(FLOW_ECO_IN) goes on in its place"; \
	  $(MAKE) --no-print-directory -f flow/flow.mk FLOW_DIR=$(FLOW_DIR) flow_eco_reject && touch $(FLOW_DIR)/$(FLOW_ECO_OUT).clean; \
	  exit $$?; fi; \
	$(MAKE) --no-print-directory -f flow/flow.mk FLOW_DIR=$(FLOW_DIR) flow_eco_repair

# A round whose sessions stop, such as on an incremental route that ends congested or on a clock or reset
# net in the way of its routes, is rejected like a worse one, and its report says where it stopped.
flow_eco_sessions:
	$(call flow_openroad,eco_design.tcl,$(FLOW_ECO_OUT)_design,FLOW_ECO_IN=$(FLOW_ECO_IN) FLOW_ECO_OUT=$(FLOW_ECO_OUT))
	$(call flow_openroad,eco_shift.tcl,$(FLOW_ECO_OUT)_shift,FLOW_ECO_IN=$(FLOW_ECO_IN) FLOW_ECO_OUT=$(FLOW_ECO_OUT))
	$(call flow_openroad,eco.tcl,$(FLOW_ECO_OUT),FLOW_ECO_IN=$(FLOW_ECO_IN) FLOW_ECO_OUT=$(FLOW_ECO_OUT))

flow_eco_repair:
	@if ! $(MAKE) --no-print-directory -f flow/flow.mk FLOW_DIR=$(FLOW_DIR) flow_eco_sessions; then \
	  echo "ECO round FAIL: stopped, see reports/$(FLOW_ECO_OUT).txt and logs/$(FLOW_ECO_OUT)*.log" | tee $(FLOW_DIR)/reports/$(FLOW_ECO_OUT)_judge.txt; \
	  echo "$(FLOW_ECO_OUT): round rejected, $(FLOW_ECO_IN) goes on in its place"; \
	  rm -f $(FLOW_DIR)/$(FLOW_ECO_OUT).odb; \
	  $(MAKE) --no-print-directory -f flow/flow.mk FLOW_DIR=$(FLOW_DIR) flow_eco_reject && touch $(FLOW_DIR)/$(FLOW_ECO_OUT).rejected; \
	  exit $$?; \
	fi
	$(call flow_openroad,extract.tcl,$(FLOW_ECO_OUT)_extract_after,FLOW_EXTRACT_DB=$(FLOW_DIR)/$(FLOW_ECO_OUT).odb FLOW_EXTRACT_SPEF=$(FLOW_DIR)/$(FLOW_ECO_OUT).spef)
	$(call flow_eco_report,$(FLOW_ECO_OUT),$(FLOW_ECO_OUT)_after)
	@cat $(FLOW_DIR)/reports/$(FLOW_ECO_OUT).txt
	@$(PYTHON) $(FLOW_SCRIPTS)/eco_judge.py $(FLOW_DIR)/reports/$(FLOW_ECO_OUT)_before.txt $(FLOW_DIR)/reports/$(FLOW_ECO_OUT)_after.txt \
	  > $(FLOW_DIR)/reports/$(FLOW_ECO_OUT)_judge.txt; status=$$?; cat $(FLOW_DIR)/reports/$(FLOW_ECO_OUT)_judge.txt; \
	  if [ $$status -eq 1 ] && grep -q "^ECO round FAIL: worse" $(FLOW_DIR)/reports/$(FLOW_ECO_OUT)_judge.txt; then \
	    echo "$(FLOW_ECO_OUT): round rejected, $(FLOW_ECO_IN) goes on in its place"; \
	    mv $(FLOW_DIR)/$(FLOW_ECO_OUT).odb $(FLOW_DIR)/$(FLOW_ECO_OUT)_rejected.odb; \
	    $(MAKE) --no-print-directory -f flow/flow.mk FLOW_DIR=$(FLOW_DIR) flow_eco_reject && touch $(FLOW_DIR)/$(FLOW_ECO_OUT).rejected; \
	  elif [ $$status -ne 0 ]; then rm -f $(FLOW_DIR)/$(FLOW_ECO_OUT).odb; exit 1; fi

flow_eco_reject:
	$(call flow_openroad,eco_reject.tcl,$(FLOW_ECO_OUT)_reject,FLOW_ECO_IN=$(FLOW_ECO_IN) FLOW_ECO_OUT=$(FLOW_ECO_OUT))

FLOW_ECO_SCRIPTS = $(FLOW_SCRIPTS)/extract.tcl $(FLOW_SCRIPTS)/eco_reject.tcl $(FLOW_SCRIPTS)/eco_common.tcl $(FLOW_SCRIPTS)/eco_design.tcl $(FLOW_SCRIPTS)/eco_shift.tcl $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/eco_report.tcl \
  $(FLOW_SCRIPTS)/eco_judge.py \
  $(FLOW_SHIFT_SDC) $(FLOW_COMMON)

# The first round leaves a few items that its own rerouting made; the second takes them.
$(FLOW_DIR)/13_eco.sig: $(FLOW_DIR)/12_skew.odb $(FLOW_ECO_SCRIPTS) flow_force
	$(call flow_signature,$(FLOW_OPENROAD_SETTINGS))

$(FLOW_DIR)/13_eco.odb: $(FLOW_DIR)/13_eco.sig
	$(call flow_eco,12_skew,13_eco)

$(FLOW_DIR)/14_eco.sig: $(FLOW_DIR)/13_eco.odb $(FLOW_ECO_SCRIPTS) flow_force
	$(call flow_signature,$(FLOW_OPENROAD_SETTINGS))

$(FLOW_DIR)/14_eco.odb: $(FLOW_DIR)/14_eco.sig
	$(call flow_eco,13_eco,14_eco)

$(FLOW_DIR)/final.sig: $(FLOW_DIR)/14_eco.odb $(FLOW_SCRIPTS)/stream.py $(FLOW_SCRIPTS)/final_image.tcl flow_force
	$(call flow_signature,$(FLOW_TOP))

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.sig
	klayout -zz -rd design_name=$(FLOW_TOP) -rd in_def=$(FLOW_DIR)/final.def -rd out_file=$@ -r $(FLOW_SCRIPTS)/stream.py \
	  > $(FLOW_DIR)/logs/final_gds.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/final_gds.log; exit 1; }

$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.sig
	FLOW_DIR=$(FLOW_DIR) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(FLOW_SCRIPTS)/final_image.tcl \
	  > $(FLOW_DIR)/logs/final_image.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/final_image.log; exit 1; }

check_floorplan: $(FLOW_DIR)/7_detail_place.odb $(FLOW_DIR)/1_synth_wrappers.txt
	python3 scripts/check_floorplan.py $(FLOW_DIR)/7_detail_place.odb

layout_image: $(FLOW_DIR)/7_detail_place.odb
	FLOW_DIR=$(FLOW_DIR) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(FLOW_SCRIPTS)/layout_image.tcl \
	  > $(FLOW_DIR)/logs/layout_image.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/layout_image.log; exit 1; }
	@echo $(FLOW_DIR)/layout.png

flow_clean:
	rm -rf $(FLOW_DIR)

flow_force:
