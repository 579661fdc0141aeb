# release 1.3: the ERRORS clear as an ECO on release 1.2's final database
# the patches apply to copies, so release 1.2's sources, bench and cases stay as released
ECO_SOURCES := build/eco/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch
ERRORS_CONFIG := signoff/micromesh_bounds_errors.toml

.PHONY: eco-sources check-model-errors bench-errors unit-errors errors-synth errors-patch errors-route errors-timing errors errors-selftest signoff-errors \
	own-checks-errors

eco-sources:
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)/tests
	cp -a rtl tb model $(ECO_SOURCES)/
	cp -a tests/cases tests/gen_cases.py $(ECO_SOURCES)/tests/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCES) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done

# the patched model's own test, and the patched bench on the patched RTL at the release's bars
check-model-errors: eco-sources
	$(PYTHON) $(ECO_SOURCES)/model/test_model.py

bench-errors: eco-sources
	signoff run $(ERRORS_CONFIG) --only design,bench,coverage,mutants --out build/signoff/ci_function_errors

# the input unit alone, for the count that lands at the clearing edge, which the ports cannot show,
# and the same bench on six faulty copies that must each fail
unit-errors: eco-sources
	bash $(ECO_SOURCES)/tests/unit/errors_clear.sh
	bash $(ECO_SOURCES)/tests/unit/errors_clear.sh --selftest

# stages of the errors variant, keyed as the flow's stages are, after the release's own ECO
ERRORS_RESULTS := $(FLOW_WORK)/results/asap7/micromesh_bounds/errors
ERRORS_LOGS := $(FLOW_WORK)/logs/asap7/micromesh_bounds/errors
ERRORS_WORK := $(FLOW_WORK)/errors
ERRORS_STAGES := eco errors-synth errors-patch errors-route errors-timing errors
ERRORS_STAGE = @$(PYTHON) flow/stage.py $@ --keys $(FLOW_WORK)/keys --order "$(ERRORS_STAGES)" \
	--inputs "$($@_inputs)" --results "$($@_results)" --command '$(subst ','\'',$($@_command))'
ERRORS_ORFS = $(ORFS) FLOW_VARIANT=errors ASAP7_USE_VT="LVT SLVT RVT"
ERRORS_RTL = $(shell $(PYTHON) -c "import json; print(*json.load(open('eco/design.json'))['files'])")
ERRORS_LIBERTY = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT RVT SLVT,\
	$(wildcard $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*))) \
	$(addprefix $(FLOW_PLATFORM)/lib/NLDM/,fakeram7_64x256.lib fakeram_256x128.lib fakeram_256x64.lib)

# the patched RTL through the release's own synthesis script and settings
errors-synth_inputs = $(ERRORS_RTL) eco/rtl.patch $(filter-out $(FLOW_RTL),$(synth_inputs))
errors-synth_results = $(ERRORS_RESULTS)/1_2_yosys.v
errors-synth_command = $(ERRORS_ORFS) VERILOG_FILES="$(abspath $(ERRORS_RTL))" clean_synth \
	&& $(ERRORS_ORFS) VERILOG_FILES="$(abspath $(ERRORS_RTL))" do-yosys-canonicalize do-yosys

errors-synth: eco eco-sources
	$(ERRORS_STAGE) --probe "yosys -V"

# the edit: the patched netlist against the routed one of release 1.2, with the modules that the patch
# leaves alone taken from release 1.2's synthesis
errors-patch_inputs = flow/eco_merge.py flow/eco_patch.py eco/rtl.patch
errors-patch_results = $(ERRORS_RESULTS)/1_2_yosys_merged.v $(addprefix $(ERRORS_WORK)/,flat.v patch.json)
errors-patch_command = mkdir -p $(ERRORS_WORK) \
	&& $(PYTHON) flow/eco_merge.py --release $(FLOW_RESULTS)/1_2_yosys.v --patched $(ERRORS_RESULTS)/1_2_yosys.v \
		--patch eco/rtl.patch --sources $(ECO_SOURCES) --output $(ERRORS_RESULTS)/1_2_yosys_merged.v \
	&& yosys -q -p "$(foreach lib,$(ERRORS_LIBERTY),read_liberty -lib -ignore_miss_func $(lib);) \
		read_verilog $(ERRORS_RESULTS)/1_2_yosys_merged.v; hierarchy -top micromesh_bounds; \
		setattr -mod -unset keep_hierarchy *; flatten; opt_clean -purge; \
		write_verilog -noattr -noexpr $(ERRORS_WORK)/flat.v" \
	&& $(PYTHON) flow/eco_patch.py --routed $(ECO_RESULTS)/6_final.v --synthesised $(ERRORS_WORK)/flat.v \
		--liberty $(ERRORS_LIBERTY) --output $(ERRORS_WORK)/patch.json | tee $(ERRORS_WORK)/patch.log

errors-patch: errors-synth
	$(ERRORS_STAGE)

# the edit on the final database of release 1.2, placed into filler and routed
errors-route_inputs = flow/eco_errors.py
errors-route_results = $(ERRORS_RESULTS)/6_0_routed.odb $(ERRORS_WORK)/edit.json $(ERRORS_WORK)/nets.txt
# each attempt starts again from release 1.2's database; exit 3 lists a stuck net for the next attempt
errors-route_command = mkdir -p $(ERRORS_RESULTS) $(ERRORS_LOGS) && rm -f $(ERRORS_WORK)/stuck.txt \
	&& for attempt in 1 2 3 4 5 6; do \
		$(OPENROAD) -python -exit flow/eco_errors.py --odb $(ECO_RESULTS)/6_final.odb --patch $(ERRORS_WORK)/patch.json \
			--output $(ERRORS_RESULTS)/6_0_routed.odb --report $(ERRORS_WORK)/edit.json --drc $(ERRORS_WORK)/drc.rpt \
			--nets $(ERRORS_WORK)/nets.txt --stuck $(ERRORS_WORK)/stuck.txt \
			--threads $(FLOW_CORES) > $(ERRORS_LOGS)/6_0_route_$$attempt.log 2>&1; \
		status=$$?; grep -h "^eco_errors: .*\(stopped\|listed\|taken off, as\|router violations\)" \
			$(ERRORS_LOGS)/6_0_route_$$attempt.log; \
		test $$status = 3 || break; \
	done \
	&& cp $(ERRORS_LOGS)/6_0_route_$$attempt.log $(ERRORS_LOGS)/6_0_route.log \
	&& { test $$status = 0 || { tail -20 $(ERRORS_LOGS)/6_0_route_$$attempt.log; exit 1; }; }

errors-route: errors-patch
	$(ERRORS_STAGE)

# extraction again, then setup and hold judged one corner and mode at a time, and hold repaired as
# release 1.2's ECO repairs it, on the inputs that the edit's nets reach
ERRORS_HOLD_DIR := $(FLOW_WORK)/reports/asap7/micromesh_bounds/errors/hold
ERRORS_JUDGE_DIR := $(FLOW_WORK)/reports/asap7/micromesh_bounds/errors/judge
ERRORS_SPEF := $(ERRORS_RESULTS)/6_0_extracted.spef
errors_registers = $(shell $(PYTHON) -c "import json; print(*[r['name'] for r in json.load(open('$(ERRORS_WORK)/patch.json'))['added_registers']])")
errors_judge = ECO_CORNER=$(1) ECO_MODE=$(2) ECO_SDC=$(CURDIR)/constraints/$(2).sdc ECO_SPEF=$(ERRORS_SPEF) \
	ECO_ODB=$(ERRORS_RESULTS)/6_1_fill.odb ECO_PLATFORM=$(FLOW_PLATFORM) ECO_LIBERTY=$(ERRORS_HOLD_DIR)/liberty \
	ECO_REGISTERS='$(errors_registers)' \
	$(OPENROAD) -no_init -threads 2 -exit $(CURDIR)/flow/eco_errors_judge.tcl > $(ERRORS_JUDGE_DIR)/$(3)_$(1)_$(2).log 2>&1
errors_hold = mkdir -p $(ERRORS_HOLD_DIR)/$$round && ECO_CORNER=$(1) ECO_MODE=$(2) ECO_SDC=$(CURDIR)/constraints/$(2).sdc \
	ECO_SPEF=$(ERRORS_SPEF) ECO_ODB=$(ERRORS_RESULTS)/6_1_fill.odb ECO_PLATFORM=$(FLOW_PLATFORM) ECO_LIBERTY=$(ERRORS_HOLD_DIR)/liberty \
	ECO_HOLD_DIR=$(ERRORS_HOLD_DIR)/$$round ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_SETUP_GUARD=$(ECO_HOLD_SETUP_GUARD) \
	ECO_HOLD_REPAIR=$(or $(3),0) ECO_NETS=$(ERRORS_WORK)/nets.txt \
	$(OPENROAD) -no_init -threads $(or $(4),2) -exit $(CURDIR)/flow/eco_errors_hold.tcl > $(ERRORS_LOGS)/6_0_hold_$${round}_$(1)_$(2).log 2>&1
errors_sessions = { $(call $(1),SS,func,$(2)) & $(call $(1),SS,shift,$(2)) & $(call $(1),TT,func,$(2)) & \
	$(call $(1),TT,shift,$(2)) & $(call $(1),FF,func,$(2)) & $(call $(1),FF,shift,$(2)) & \
	failed=0; for session in 1 2 3 4 5 6; do wait -n || failed=1; done; test $$failed = 0; }

errors-timing_inputs = flow/eco_errors_extract.tcl flow/eco_errors_judge.tcl flow/eco_errors_hold.tcl flow/eco_liberty.py \
	constraints/func.sdc constraints/shift.sdc /opt/signoff/sdc.tcl
errors-timing_results = $(addprefix $(ERRORS_RESULTS)/,6_1_fill.odb 6_1_fill.sdc 6_0_extracted.spef) \
	$(ERRORS_JUDGE_DIR)/after_SS_func.log
errors-timing_command = rm -rf $(ERRORS_HOLD_DIR) $(ERRORS_JUDGE_DIR) && mkdir -p $(ERRORS_JUDGE_DIR) \
	&& cp $(ERRORS_RESULTS)/6_0_routed.odb $(ERRORS_RESULTS)/6_1_fill.odb \
	&& cp $(ECO_RESULTS)/6_final.sdc $(ERRORS_RESULTS)/6_1_fill.sdc \
	&& ECO_ODB=$(ERRORS_RESULTS)/6_1_fill.odb ECO_SPEF=$(ERRORS_SPEF) ECO_RCX_RULES=$(FLOW_PLATFORM)/rcx_patterns.rules \
		$(OPENROAD) -no_init -exit $(CURDIR)/flow/eco_errors_extract.tcl > $(ERRORS_LOGS)/6_0_extract.log 2>&1 \
	&& $(PYTHON) flow/eco_liberty.py --platform $(FLOW_PLATFORM) --output $(ERRORS_HOLD_DIR)/liberty \
	&& $(call errors_sessions,errors_judge,before) \
	&& for round in $$(seq $(ECO_HOLD_ROUNDS)); do \
		{ $(call errors_hold,FF,func) & $(call errors_hold,FF,shift) & $(call errors_hold,TT,func) & \
		$(call errors_hold,TT,shift) & $(call errors_hold,SS,shift) & failed=0; \
		for session in 1 2 3 4 5; do wait -n || failed=1; done; test $$failed = 0; } \
		&& $(call errors_hold,SS,func,$$((round < $(ECO_HOLD_ROUNDS))),$(FLOW_CORES)) \
		|| { tail -20 $(ERRORS_LOGS)/6_0_hold_$${round}_*.log; exit 1; }; \
		grep -h "^eco: " $(ERRORS_LOGS)/6_0_hold_$${round}_*.log | grep -v "^eco: short"; \
		test -s $(ERRORS_HOLD_DIR)/$$round/swapped.log || break; \
	done \
	&& $(call errors_sessions,errors_judge,after) \
	&& grep -h "^eco: judge" $(ERRORS_JUDGE_DIR)/*.log

errors-timing: errors-route
	$(ERRORS_STAGE)

# the final report, extraction and GDS of the variant, as the release's ECO writes them
errors_inputs = flow/final_prepare.tcl
errors_results = $(addprefix $(ERRORS_RESULTS)/,6_final.sdc 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.gds) \
	$(ERRORS_LOGS)/6_report.log
errors_command = cp $(ECO_RESULTS)/5_route.sdc $(ERRORS_RESULTS)/5_route.sdc \
	&& $(ERRORS_ORFS) do-6_final.sdc do-6_report do-gds

errors: errors-timing
	$(ERRORS_STAGE) --probe "klayout -v"

# the own checks on the ECO's layout and patched sources
own-checks-errors:
	status=0; \
	$(PYTHON) scripts/xcheck.py --design eco/design.json --out build/own_checks/errors/xcheck || status=1; \
	$(PYTHON) scripts/throughput.py --design eco/design.json --out build/own_checks/errors/throughput || status=1; \
	$(PYTHON) scripts/scan_shift.py $(ERRORS_RESULTS)/6_final.v $(foreach register,$(errors_registers),--register '$(register)') \
		|| status=1; \
	$(PYTHON) scripts/slvt_share.py $(ERRORS_RESULTS)/6_final.v || status=1; \
	$(PYTHON_EXE) scripts/gds_layers.py $(ERRORS_RESULTS)/6_final.gds || status=1; \
	$(OPENROAD) -python -exit scripts/l_utilisation.py $(ERRORS_RESULTS)/6_final.odb || status=1; \
	exit $$status

# the ECO's sign-off: hand-off views from its database, the sign-off command on its configuration, the own checks
signoff-errors: errors
	$(MAKE) -j4 views VIEWS_RESULTS=$(ERRORS_RESULTS) VIEWS_DIR=build/views_errors VIEWS_CONFIG=$(ERRORS_CONFIG)
	status=0; \
	signoff run $(ERRORS_CONFIG) $(if $(RECORD),--record) --out build/signoff/micromesh_bounds_errors || status=1; \
	for rail in VDD VSS; do \
		$(PYTHON_EXE) scripts/drop_map.py --rail build/signoff/micromesh_bounds_errors/ir/$$rail.voltage.csv \
			--supply $$([ $$rail = VDD ] && echo 0.63 || echo 0) --out build/signoff/errors_drop_$$rail.png || status=1; \
	done; \
	$(MAKE) own-checks-errors || status=1; \
	exit $$status
