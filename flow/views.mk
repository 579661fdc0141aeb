OPENROAD ?= openroad
STA ?= sta
PYTHON ?= python3

VIEWS_RESULTS ?= build/flow/results/asap7/micromesh_bounds/base
VIEWS_ODB ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_GDS ?= $(VIEWS_RESULTS)/6_final.gds
VIEWS_DIR ?= build/views
VIEWS_PLATFORM ?= build/platform/asap7
VIEWS_CONSTRAINTS ?= constraints
VIEWS_CONFIG ?= signoff/micromesh_bounds.toml
# placement estimates the wires of a placed database and leaves out the SPEF and GDS
VIEWS_PARASITICS ?= extract

views_name := micromesh_bounds
views_run := $(VIEWS_DIR)/run
views_modes := func shift
views_corners := SS TT FF
# the layout session writes these together
views_layout := $(VIEWS_DIR)/$(views_name).v $(VIEWS_DIR)/$(views_name)_lvs.v $(VIEWS_DIR)/$(views_name)_out_pins.csv \
	$(views_run)/abstract_raw.lef $(views_run)/outline.txt $(views_run)/instances.txt
views_lef := $(VIEWS_DIR)/$(views_name).lef
# func keeps the model names it had before shift was added
views_func_libs := $(foreach corner,$(views_corners),$(VIEWS_DIR)/$(views_name)_$(corner).lib)
views_shift_libs := $(foreach corner,$(views_corners),$(VIEWS_DIR)/$(views_name)_shift_$(corner).lib)
views_libs := $(views_func_libs) $(views_shift_libs)
views_model_sdcs := $(foreach mode,$(views_modes),$(views_run)/model_$(mode).sdc)
views_sdcs := $(foreach mode,$(views_modes),$(VIEWS_DIR)/$(views_name)_$(mode).sdc)
views_sdc_logs := $(foreach mode,$(views_modes),$(views_run)/sdc_check_$(mode).log)
views_checks := $(views_sdc_logs) $(views_run)/abstract_read.log
ifeq ($(VIEWS_PARASITICS),extract)
views_spef := $(VIEWS_DIR)/$(views_name).spef
views_gds := $(VIEWS_GDS)
views_layout += $(views_spef) $(VIEWS_DIR)/$(views_name).gds
endif

views_env = VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_GDS=$(abspath $(VIEWS_GDS)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
	VIEWS_PLATFORM=$(abspath $(VIEWS_PLATFORM)) VIEWS_PARASITICS=$(VIEWS_PARASITICS)
views_check_args = --views $(VIEWS_DIR) --platform $(VIEWS_PLATFORM) --config $(VIEWS_CONFIG) \
	--parasitics $(VIEWS_PARASITICS)

# content keys
# every recipe is entered (FORCE) and flow/stage.py skips the step while the content of its prerequisites and its
# command line match the key. A target's variables pass on to the prerequisites it builds, so each step sets all four.
views_keys := $(views_run)/keys
views_libraries := $(VIEWS_PLATFORM)/lib/NLDM
views_sdc_source := /opt/signoff/sdc.tcl
views_keyed = @$(PYTHON) flow/stage.py $(views_step) --keys $(views_keys) --inputs "$(filter-out FORCE,$^)" \
	--results "$(views_results)" --command '$(subst ','\'',$(views_command))' $(views_probes)
views_openroad := --probe "$(OPENROAD) -version"
# sed needs a literal hash, which make would read as a comment inside a variable
views_hash := \#

.PHONY: views views-selftest FORCE

views: $(views_layout) $(views_lef) $(views_libs) $(views_sdcs) $(views_checks)
	$(PYTHON) scripts/check_views.py $(views_check_args)

views-selftest: $(views_layout) $(views_lef) $(views_libs) $(views_sdcs) $(views_checks)
	$(PYTHON) scripts/check_views.py $(views_check_args) --selftest

$(views_layout): views_step := views-layout
$(views_layout): views_results = $(views_layout)
$(views_layout): views_probes = $(views_openroad)
$(views_layout): views_command = mkdir -p $(views_run) \
	&& { VIEWS_STEP=layout $(views_env) $(OPENROAD) -no_init -threads 1 -exit flow/views.tcl > $(views_run)/layout.log 2>&1 \
		|| { rm -f $(views_layout); tail -20 $(views_run)/layout.log; exit 1; }; }
$(views_layout) &: $(VIEWS_ODB) $(views_gds) flow/views.tcl $(if $(views_spef),$(VIEWS_PLATFORM)/rcx_patterns.rules) FORCE
	$(views_keyed)

# the tool's abstract with the L's obstructions, the OVERLAP rectangles and the feed points
$(views_lef): views_step := views-lef
$(views_lef): views_results = $@
$(views_lef): views_probes =
$(views_lef): views_command = $(PYTHON) scripts/abstract_lef.py --raw $(views_run)/abstract_raw.lef \
	--outline $(views_run)/outline.txt --config $(VIEWS_CONFIG) --output $@ || { rm -f $@; exit 1; }
$(views_lef): $(views_run)/abstract_raw.lef $(views_run)/outline.txt $(VIEWS_CONFIG) scripts/abstract_lef.py FORCE
	$(views_keyed)

# the kit's technology LEF has its OVERLAP layer commented out, so the read uses a run-time copy with it
$(views_run)/tech_overlap.lef: views_step := views-tech-lef
$(views_run)/tech_overlap.lef: views_results = $@
$(views_run)/tech_overlap.lef: views_probes =
$(views_run)/tech_overlap.lef: views_command = mkdir -p $(@D) \
	&& sed -e 's/^$(views_hash)LAYER OVERLAP/LAYER OVERLAP/' -e 's/^$(views_hash)  TYPE OVERLAP ;/  TYPE OVERLAP ;/' \
		-e 's/^$(views_hash)END OVERLAP/END OVERLAP/' $< > $@ \
	&& { test "$$(grep -c -e '^LAYER OVERLAP' -e '^  TYPE OVERLAP ;' -e '^END OVERLAP' $@)" = 3 \
		|| { echo "no OVERLAP layer to enable in $<" >&2; rm -f $@; exit 1; }; }
$(views_run)/tech_overlap.lef: $(VIEWS_PLATFORM)/lef/asap7_tech_1x_201209.lef FORCE
	$(views_keyed)

$(views_run)/abstract_read.log: views_step := views-abstract-read
$(views_run)/abstract_read.log: views_results = $@
$(views_run)/abstract_read.log: views_probes = $(views_openroad)
$(views_run)/abstract_read.log: views_command = rm -f $@.failed \
	&& { VIEWS_STEP=abstract VIEWS_TECH_LEF=$(abspath $(views_run)/tech_overlap.lef) $(views_env) \
		$(OPENROAD) -no_init -threads 1 -exit flow/views.tcl > $@ 2>&1 || { tail -20 $@; mv $@ $@.failed; exit 1; }; }
$(views_run)/abstract_read.log: $(views_lef) $(views_run)/tech_overlap.lef flow/views.tcl FORCE
	$(views_keyed)

# write_timing_model counts the delay of a clock port's driving cell into every arc, so the models are
# written from copies of the mode's SDC whose set_driving_cell leaves out the clock ports
$(views_model_sdcs): views_step = views-model-sdc-$*
$(views_model_sdcs): views_results = $@
$(views_model_sdcs): views_probes =
$(views_model_sdcs): views_command = mkdir -p $(@D) \
	&& { test "$$(grep -c '^set_driving_cell .*\[all_inputs\]$$' $<)" = 1 \
		|| { echo "$< has no single set_driving_cell line on [all_inputs]" >&2; exit 1; }; } \
	&& sed 's/^\(set_driving_cell .*\)\[all_inputs\]$$/\1[all_inputs -no_clocks]/' $< > $@
$(views_model_sdcs): $(views_run)/model_%.sdc: $(VIEWS_CONSTRAINTS)/%.sdc FORCE
	$(views_keyed)

# one session per corner and mode
$(views_shift_libs): views_step = views-model-shift-$*
$(views_shift_libs): views_results = $@
$(views_shift_libs): views_probes = $(views_openroad)
$(views_shift_libs): views_command = VIEWS_STEP=model VIEWS_MODE=shift VIEWS_CORNER=$* \
	VIEWS_SDC=$(abspath $(views_run)/model_shift.sdc) $(views_env) \
	$(OPENROAD) -no_init -threads 1 -exit flow/views.tcl > $(views_run)/model_shift_$*.log 2>&1 \
	|| { rm -f $@; tail -20 $(views_run)/model_shift_$*.log; exit 1; }
$(views_shift_libs): $(VIEWS_DIR)/$(views_name)_shift_%.lib: $(VIEWS_ODB) $(views_run)/model_shift.sdc $(views_spef) \
		$(views_sdc_source) $(views_libraries) flow/views.tcl flow/views_shift.tcl FORCE
	$(views_keyed)

$(views_func_libs): views_step = views-model-func-$*
$(views_func_libs): views_results = $@
$(views_func_libs): views_probes = $(views_openroad)
$(views_func_libs): views_command = VIEWS_STEP=model VIEWS_MODE=func VIEWS_CORNER=$* \
	VIEWS_SDC=$(abspath $(views_run)/model_func.sdc) $(views_env) \
	$(OPENROAD) -no_init -threads 1 -exit flow/views.tcl > $(views_run)/model_func_$*.log 2>&1 \
	|| { rm -f $@; tail -20 $(views_run)/model_func_$*.log; exit 1; }
$(views_func_libs): $(VIEWS_DIR)/$(views_name)_%.lib: $(VIEWS_ODB) $(views_run)/model_func.sdc $(views_spef) \
		$(views_sdc_source) $(views_libraries) flow/views.tcl FORCE
	$(views_keyed)

# hand-off constraints: the mode's SDC read on the final layout at all three corners and written out resolved
$(views_sdcs): views_step = views-sdc-$*
$(views_sdcs): views_results = $@
$(views_sdcs): views_probes = $(views_openroad)
$(views_sdcs): views_command = mkdir -p $(views_run) \
	&& { VIEWS_STEP=sdc VIEWS_MODE=$* VIEWS_SDC=$(abspath $(VIEWS_CONSTRAINTS)/$*.sdc) $(views_env) \
		$(OPENROAD) -no_init -threads 1 -exit flow/views.tcl > $(views_run)/sdc_$*.log 2>&1 \
		|| { rm -f $@; tail -20 $(views_run)/sdc_$*.log; exit 1; }; }
$(views_sdcs): $(VIEWS_DIR)/$(views_name)_%.sdc: $(VIEWS_ODB) $(VIEWS_CONSTRAINTS)/%.sdc $(views_spef) \
		$(views_sdc_source) $(views_libraries) flow/views.tcl flow/views_shift.tcl FORCE
	$(views_keyed)

# each written SDC read by OpenSTA against the hand-off netlist; scripts/check_views.py judges the log
$(views_sdc_logs): views_step = views-sdc-check-$*
$(views_sdc_logs): views_results = $@
$(views_sdc_logs): views_probes = --probe "$(STA) -version"
$(views_sdc_logs): views_command = rm -f $@.failed \
	&& { VIEWS_PLATFORM=$(abspath $(VIEWS_PLATFORM)) VIEWS_CHECK_SDC=$(abspath $<) \
		VIEWS_NETLIST=$(abspath $(VIEWS_DIR)/$(views_name).v) \
		$(STA) -no_init -exit flow/views_sdc_check.tcl > $@ 2>&1 || { tail -20 $@; mv $@ $@.failed; exit 1; }; }
$(views_sdc_logs): $(views_run)/sdc_check_%.log: $(VIEWS_DIR)/$(views_name)_%.sdc $(VIEWS_DIR)/$(views_name).v \
		$(views_libraries) flow/views_sdc_check.tcl FORCE
	$(views_keyed)
