VIEWS_DIR ?= build/views
VIEWS_SIGNOFF ?= build/signoff/full
VIEWS_THREADS ?= 4
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_ODB ?= $(FLOW_DIR)/final.odb
VIEWS_LAYOUT ?= $(FLOW_DIR)/final.gds

# final.gds has the flow built first. final.odb is written by the ECO stage and has no rule of its own.
VIEWS_DATABASE = $(VIEWS_LAYOUT) $(wildcard $(VIEWS_ODB))
VIEWS_SETUP = $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SCRIPTS)/views_setup.tcl
VIEWS_ENV = FLOW_SCRIPTS=$(FLOW_SCRIPTS) FLOW_TOP=$(FLOW_TOP) FLOW_DIR=$(VIEWS_DIR)/work VIEWS_DIR=$(VIEWS_DIR) VIEWS_ODB=$(VIEWS_ODB)

VIEWS_DIGEST := $(VIEWS_DIR)/database.sha256
VIEWS_LEF := $(VIEWS_DIR)/$(FLOW_TOP).lef
VIEWS_GDS := $(VIEWS_DIR)/$(FLOW_TOP).gds
VIEWS_NETLISTS := $(VIEWS_DIR)/$(FLOW_TOP).v $(VIEWS_DIR)/$(FLOW_TOP).pg.v
VIEWS_SPEF := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/spef/$(FLOW_TOP)_$(corner).spef)
VIEWS_SDC := $(foreach mode,func shift,$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/sdc/$(FLOW_TOP)_$(mode)_$(corner).sdc))
VIEWS_LIBERTY := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/lib/$(FLOW_TOP)_$(corner).lib $(VIEWS_DIR)/lib/$(FLOW_TOP)_shift_$(corner).lib)
VIEWS_TIMING := $(foreach mode,func shift,$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/check/timing_$(mode)_$(corner).txt))
VIEWS_MODELS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/check/model_$(corner).txt)
VIEWS_SHIFT_MODELS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/check/model_shift_$(corner).txt)

.PHONY: views views_read_back

# Runs a script in openroad or sta and keeps its log. $(1) is the tool, $(2) the script, $(3) the log's name,
# $(4) settings of its own.
define views_tool
	@mkdir -p $(VIEWS_DIR)/logs $(VIEWS_DIR)/work
	$(VIEWS_ENV) $(4) $(1) -no_init -no_splash -exit -threads $(VIEWS_THREADS) $(FLOW_SCRIPTS)/$(2) \
	  > $(VIEWS_DIR)/logs/$(3).log 2>&1 || { rm -f $@; tail -20 $(VIEWS_DIR)/logs/$(3).log; exit 1; }
endef

# The database's digest is taken before any view is written. The read-back finds it unchanged at the end,
# and names it in the sign-off report.
$(VIEWS_DIGEST): $(VIEWS_DATABASE)
	@mkdir -p $(@D)
	sha256sum $(VIEWS_ODB) > $@

# views
$(VIEWS_GDS): $(VIEWS_LAYOUT) $(VIEWS_DIGEST)
	@mkdir -p $(@D)
	cp $(VIEWS_LAYOUT) $@

$(VIEWS_LEF) $(VIEWS_NETLISTS) &: $(VIEWS_DIGEST) $(FLOW_SCRIPTS)/views_export.tcl $(VIEWS_SETUP)
	$(call views_tool,openroad,views_export.tcl,export)

$(VIEWS_SPEF) &: $(VIEWS_DIGEST) $(FLOW_SCRIPTS)/views_extract.tcl $(VIEWS_SETUP)
	$(call views_tool,openroad,views_extract.tcl,extract)

# one standalone SDC for each mode and corner, since a port budget's clock arrival differs by corner
$(VIEWS_DIR)/sdc/$(FLOW_TOP)_func_%.sdc: constraints/$(FLOW_TOP)_func.sdc /opt/signoff/sdc.tcl $(VIEWS_DIR)/spef/$(FLOW_TOP)_%.spef \
  $(VIEWS_DIGEST) $(FLOW_SCRIPTS)/views_sdc.tcl $(VIEWS_SETUP)
	$(call views_tool,openroad,views_sdc.tcl,sdc_func_$*,VIEWS_MODE=func VIEWS_CORNER=$*)

$(VIEWS_DIR)/sdc/$(FLOW_TOP)_shift_%.sdc: constraints/$(FLOW_TOP)_shift.sdc /opt/signoff/sdc.tcl $(VIEWS_DIR)/spef/$(FLOW_TOP)_%.spef \
  $(VIEWS_DIGEST) $(FLOW_SCRIPTS)/views_sdc.tcl $(VIEWS_SETUP)
	$(call views_tool,openroad,views_sdc.tcl,sdc_shift_$*,VIEWS_MODE=shift VIEWS_CORNER=$*)

# The shift rule has the shorter stem, so make takes it for the shift models.
$(VIEWS_DIR)/lib/$(FLOW_TOP)_%.lib: $(VIEWS_DIR)/spef/$(FLOW_TOP)_%.spef $(VIEWS_DIR)/sdc/$(FLOW_TOP)_func_%.sdc $(VIEWS_DIGEST) \
  $(FLOW_SCRIPTS)/views_liberty.tcl $(VIEWS_SETUP)
	$(call views_tool,openroad,views_liberty.tcl,liberty_$*,VIEWS_MODE=func VIEWS_CORNER=$*)

$(VIEWS_DIR)/lib/$(FLOW_TOP)_shift_%.lib: $(VIEWS_DIR)/spef/$(FLOW_TOP)_%.spef $(VIEWS_DIR)/sdc/$(FLOW_TOP)_shift_%.sdc $(VIEWS_DIGEST) \
  $(FLOW_SCRIPTS)/views_liberty.tcl $(VIEWS_SETUP)
	$(call views_tool,openroad,views_liberty.tcl,liberty_shift_$*,VIEWS_MODE=shift VIEWS_CORNER=$*)

# read-back: the views alone, each in a fresh sta session
$(VIEWS_DIR)/check/timing_func_%.txt: $(VIEWS_DIR)/$(FLOW_TOP).v $(VIEWS_DIR)/spef/$(FLOW_TOP)_%.spef $(VIEWS_DIR)/sdc/$(FLOW_TOP)_func_%.sdc \
  $(FLOW_SCRIPTS)/views_timing.tcl $(VIEWS_SETUP)
	$(call views_tool,sta,views_timing.tcl,timing_func_$*,VIEWS_MODE=func VIEWS_CORNER=$* VIEWS_FIGURES=$@)

$(VIEWS_DIR)/check/timing_shift_%.txt: $(VIEWS_DIR)/$(FLOW_TOP).v $(VIEWS_DIR)/spef/$(FLOW_TOP)_%.spef $(VIEWS_DIR)/sdc/$(FLOW_TOP)_shift_%.sdc \
  $(FLOW_SCRIPTS)/views_timing.tcl $(VIEWS_SETUP)
	$(call views_tool,sta,views_timing.tcl,timing_shift_$*,VIEWS_MODE=shift VIEWS_CORNER=$* VIEWS_FIGURES=$@)

$(VIEWS_DIR)/check/model_%.txt: $(VIEWS_DIR)/lib/$(FLOW_TOP)_%.lib $(VIEWS_DIR)/$(FLOW_TOP).v $(VIEWS_DIR)/sdc/$(FLOW_TOP)_func_%.sdc \
  $(FLOW_SCRIPTS)/views_models.tcl $(VIEWS_SETUP)
	$(call views_tool,sta,views_models.tcl,model_$*,VIEWS_MODE=func VIEWS_CORNER=$* VIEWS_FIGURES=$@)

$(VIEWS_DIR)/check/model_shift_%.txt: $(VIEWS_DIR)/lib/$(FLOW_TOP)_shift_%.lib $(VIEWS_DIR)/$(FLOW_TOP).v $(VIEWS_DIR)/sdc/$(FLOW_TOP)_shift_%.sdc \
  $(FLOW_SCRIPTS)/views_models.tcl $(VIEWS_SETUP)
	$(call views_tool,sta,views_models.tcl,model_shift_$*,VIEWS_MODE=shift VIEWS_CORNER=$* VIEWS_FIGURES=$@)

# The comparisons always run, against the sign-off run named at the time.
views_read_back: $(VIEWS_GDS) $(VIEWS_LEF) $(VIEWS_NETLISTS) $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_LIBERTY) $(VIEWS_TIMING) $(VIEWS_MODELS) $(VIEWS_SHIFT_MODELS)
	$(PYTHON_EXE) $(FLOW_SCRIPTS)/views_check_layout.py $(VIEWS_LEF) $(VIEWS_GDS) --top $(FLOW_TOP) \
	  --report $(VIEWS_DIR)/check/layout.txt
	$(PYTHON) $(FLOW_SCRIPTS)/views_check_timing.py --signoff $(VIEWS_SIGNOFF) --odb $(VIEWS_ODB) --digest $(VIEWS_DIGEST) \
	  --timing $(VIEWS_TIMING) --models $(VIEWS_MODELS) --shift-models $(VIEWS_SHIFT_MODELS) --report $(VIEWS_DIR)/check/timing.txt
