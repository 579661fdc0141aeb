FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD ?= openroad

FLOW_WORK := $(CURDIR)/build/flow
FLOW_PLATFORM := $(CURDIR)/build/platform/asap7
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/micromesh_bounds/base
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/micromesh_bounds/base
SYNTH_ODB := $(FLOW_RESULTS)/1_synth.odb
PLACED_ODB := $(FLOW_RESULTS)/3_place.odb
GLOBAL_ODB := $(FLOW_RESULTS)/3_3_place_gp.odb
CHECK_ODB ?= $(if $(filter global-place,$(CHECK_STAGE)),$(GLOBAL_ODB),$(PLACED_ODB))
CHECK_FLAGS := $(if $(filter global-place,$(CHECK_STAGE)),--global-placement)

# placement and routing repeat exactly only at one thread count, so the sign-off runs pin 10
FLOW_CORES ?= 10
# DFFHQx4 has no scan twin. The list goes on the command line because the platform's config.mk sets its own.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: floorplan-selftest platform synth floorplan place global-place place-timing floorplan-check floorplan-check-selftest cts grt route finish clock-fix eco clean-flow

platform:
	$(PYTHON) scripts/make_platform.py --output $(FLOW_PLATFORM)

# stages
# a stage is skipped while its key, over the content of its inputs, its command line and the key of the
# stage before, matches the one in build/flow/keys, which is written only after the stage's results
STAGES := synth floorplan global-place place cts grt route finish clock-fix eco
STAGE = @$(PYTHON) flow/stage.py $@ --keys $(FLOW_WORK)/keys --order "$(STAGES)" \
	--inputs "$($@_inputs)" --results "$($@_results)" --command '$(subst ','\'',$($@_command))'

FLOW_RTL = $(shell $(PYTHON) -c "import json; print(*json.load(open('design.json'))['files'])")

# the platform copy holds its own path, so the kit and the script that copies it are keyed instead
synth_inputs = $(FLOW_RTL) constraints/func.sdc flow/config.mk flow/synth.tcl flow/abc_area.script scripts/make_platform.py $(FLOW_HOME)/platforms/asap7 \
	$(FLOW_HOME)/Makefile $(FLOW_HOME)/scripts $(FLOW_HOME)/util
synth_results = $(addprefix $(FLOW_RESULTS)/,1_2_yosys.v 1_synth.odb 1_synth.sdc)
synth_command = $(ORFS) clean_synth && $(ORFS) do-yosys-canonicalize do-yosys do-1_synth

synth: platform
	$(STAGE) --probe "yosys -V" --probe "$(OPENROAD) -version"

floorplan_inputs = flow/floorplan.py flow/pdn.tcl flow/scan_swap.tcl
floorplan_results = $(addprefix $(FLOW_WORK)/floorplan/,outline.mk macros.tcl pins.tcl) \
	$(addprefix $(FLOW_RESULTS)/,2_floorplan.odb 2_floorplan.sdc)
floorplan_command = $(OPENROAD) -python -exit flow/floorplan.py --odb $(SYNTH_ODB) --output $(FLOW_WORK)/floorplan \
	&& $(ORFS) clean_floorplan && $(ORFS) do-floorplan

floorplan: synth
	$(STAGE)

global-place_inputs = flow/scan_enable.tcl flow/supply_connect.tcl
global-place_results = $(addprefix $(FLOW_RESULTS)/,3_1_place_gp_skip_io.odb 3_2_place_iop.odb 3_3_place_gp.odb)
global-place_command = $(ORFS) clean_place && $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

global-place: floorplan
	$(STAGE)

place_inputs = flow/scan_enable.tcl flow/resize_prepare.tcl flow/scan_stitch.tcl
place_results = $(addprefix $(FLOW_RESULTS)/,3_4_place_resized.odb 3_5_place_dp.odb 3_place.odb 3_place.sdc)
place_command = $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

place: global-place
	$(STAGE)

# flow/backend.mk holds the settings from the clock tree on, so the stages before do not read it
cts_inputs = flow/backend.mk flow/cts_prepare.tcl flow/clock_gate_detach.tcl flow/clock_gate_attach.tcl flow/cts_finish.tcl \
	flow/sram_clocks.tcl flow/scan_enable.tcl constraints/func.sdc
cts_results = $(addprefix $(FLOW_RESULTS)/,4_1_cts.odb 4_cts.odb 4_cts.sdc)
cts_command = $(ORFS) clean_cts && $(ORFS) do-cts

cts: place
	$(STAGE)

grt_results = $(addprefix $(FLOW_RESULTS)/,5_1_grt.odb 5_1_grt.sdc)
grt_command = $(ORFS) clean_route && $(ORFS) do-5_1_grt

grt: cts
	$(STAGE)

route_results = $(addprefix $(FLOW_RESULTS)/,5_2_route.odb 5_3_fillcell.odb 5_route.odb 5_route.sdc)
route_command = $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

route: grt
	$(STAGE)

finish_inputs = flow/final_prepare.tcl
finish_results = $(addprefix $(FLOW_RESULTS)/,6_1_fill.odb 6_1_fill.sdc 6_final.sdc 6_final.odb 6_final.def 6_final.v \
	6_final.spef 6_final.gds) $(FLOW_LOGS)/6_report.log
finish_command = $(ORFS) clean_finish && $(ORFS) do-finish do-gds

finish: route
	$(STAGE) --probe "klayout -v"

# clock cells that run 24's sign-off found short, resized and routed again on the filled database, written
# as the clock variant; each route attempt runs in a process of its own, and exit 3 lists a stuck net, which
# later attempts and later runs on the same build take off before their route
CLOCK_RESULTS := $(FLOW_WORK)/results/asap7/micromesh_bounds/clock
CLOCK_LOGS := $(FLOW_WORK)/logs/asap7/micromesh_bounds/clock
CLOCK_ORFS = $(ORFS) FLOW_VARIANT=clock ASAP7_USE_VT="LVT SLVT RVT"
clock-fix_inputs = flow/clock_fix.py
clock-fix_results = $(addprefix $(CLOCK_RESULTS)/,6_1_fill.odb 6_1_fill.sdc 6_final.sdc 6_final.odb 6_final.v 6_final.spef) \
	$(CLOCK_LOGS)/6_report.log
clock-fix_command = mkdir -p $(CLOCK_RESULTS) $(CLOCK_LOGS) && $(CLOCK_ORFS) clean_finish \
	&& for attempt in 1 2 3 4 5 6; do \
		$(OPENROAD) -python -exit flow/clock_fix.py --odb $(FLOW_RESULTS)/6_final.odb --platform $(FLOW_PLATFORM) \
			--output $(CLOCK_RESULTS)/6_1_fill.odb --drc $(CLOCK_LOGS)/drc.rpt --stuck $(CLOCK_LOGS)/stuck.txt \
			--threads $(FLOW_CORES) > $(CLOCK_LOGS)/6_0_clock_$$attempt.log 2>&1; \
		status=$$?; grep -h "^clock_fix: .*\( to \| at \|stopped\|listed\|taken off\|violations\|fill:\)" \
			$(CLOCK_LOGS)/6_0_clock_$$attempt.log; \
		test $$status = 3 || break; \
	done; test $$status = 0 \
	&& cp $(FLOW_RESULTS)/6_1_fill.sdc $(CLOCK_RESULTS)/6_1_fill.sdc && cp $(FLOW_RESULTS)/5_route.sdc $(CLOCK_RESULTS)/5_route.sdc \
	&& $(CLOCK_ORFS) do-6_final.sdc do-6_report \
	&& test -s $(CLOCK_RESULTS)/6_final.spef

clock-fix: finish
	$(STAGE)

# ECO on the routed database, written as the eco variant
# the variant adds the SLVT and RVT libraries, whose cells replace LVT ones in place
ECO_RESULTS := $(FLOW_WORK)/results/asap7/micromesh_bounds/eco
ECO_LOGS := $(FLOW_WORK)/logs/asap7/micromesh_bounds/eco
ECO_SETUP_MARGIN ?= 5
ECO_HOLD_MARGIN ?= 10
ECO_HOLD_SETUP_GUARD ?= 60
# nine tenths of the Liberty's 320 ps, since the ECO reads one extraction into both corners
ECO_SLEW_LIMIT ?= 288
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco ASAP7_USE_VT="LVT SLVT RVT"

# hold is judged as sign-off judges it, one corner and one mode per session, and the slow func session
# repairs what any session found short; the other five sessions of a round run side by side on two
# threads each, and the last round only judges
ECO_HOLD_ROUNDS ?= 3
ECO_HOLD_DIR := $(FLOW_WORK)/reports/asap7/micromesh_bounds/eco/hold
ECO_SPEF_SS ?= $(CLOCK_RESULTS)/6_final.spef
ECO_SPEF_TT ?= $(CLOCK_RESULTS)/6_final.spef
ECO_SPEF_FF ?= $(CLOCK_RESULTS)/6_final.spef
eco_hold = mkdir -p $(ECO_HOLD_DIR)/$$round && ECO_CORNER=$(1) ECO_MODE=$(2) ECO_SDC=$(CURDIR)/constraints/$(2).sdc \
	ECO_SPEF=$(ECO_SPEF_$(1)) ECO_ODB=$(ECO_RESULTS)/6_1_fill.odb ECO_PLATFORM=$(FLOW_PLATFORM) ECO_LIBERTY=$(ECO_HOLD_DIR)/liberty \
	ECO_HOLD_DIR=$(ECO_HOLD_DIR)/$$round ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_SETUP_GUARD=$(ECO_HOLD_SETUP_GUARD) ECO_HOLD_REPAIR=$(or $(3),0) \
	$(OPENROAD) -no_init -threads $(or $(4),2) -exit $(CURDIR)/flow/eco_hold.tcl > $(ECO_LOGS)/6_0_hold_$${round}_$(1)_$(2).log 2>&1

eco_inputs = flow/eco.tcl flow/eco_hold.tcl flow/eco_liberty.py flow/final_prepare.tcl constraints/func.sdc constraints/shift.sdc /opt/signoff/sdc.tcl
eco_results = $(addprefix $(ECO_RESULTS)/,6_1_fill.odb 6_1_fill.sdc 6_final.sdc 6_final.odb 6_final.def 6_final.v 6_final.spef \
	6_final.gds) $(ECO_LOGS)/6_report.log
# ORFS pipes the run through tee, so its exit status is lost and the database is the proof
eco_command = mkdir -p $(ECO_RESULTS) && $(ECO_ORFS) clean_finish \
	&& cp $(CLOCK_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc \
	&& $(ECO_ORFS) ECO_SOURCE=$(CLOCK_RESULTS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
		ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run \
	&& test -s $(ECO_RESULTS)/6_1_fill.odb \
	&& rm -rf $(ECO_HOLD_DIR) \
	&& $(PYTHON) flow/eco_liberty.py --platform $(FLOW_PLATFORM) --output $(ECO_HOLD_DIR)/liberty \
	&& for round in $$(seq $(ECO_HOLD_ROUNDS)); do \
		{ $(call eco_hold,FF,func) & $(call eco_hold,FF,shift) & $(call eco_hold,TT,func) & $(call eco_hold,TT,shift) & \
		$(call eco_hold,SS,shift) & failed=0; for session in 1 2 3 4 5; do wait -n || failed=1; done; test $$failed = 0; } \
		&& $(call eco_hold,SS,func,$$((round < $(ECO_HOLD_ROUNDS))),$(FLOW_CORES)) \
		|| { tail -20 $(ECO_LOGS)/6_0_hold_$${round}_*.log; exit 1; }; \
		grep -h "^eco: " $(ECO_LOGS)/6_0_hold_$${round}_*.log | grep -v "^eco: short"; \
		test -s $(ECO_HOLD_DIR)/$$round/swapped.log || break; \
	done \
	&& $(ECO_ORFS) do-6_final.sdc do-6_report do-gds

eco: clock-fix
	$(STAGE)

place-timing: place
	SLOW_LIBS="$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_LVT_SS_nldm_*)) \
		$(addprefix $(FLOW_PLATFORM)/lib/NLDM/,fakeram7_64x256.lib fakeram_256x128.lib fakeram_256x64.lib)" \
	TIMING_ODB=$(PLACED_ODB) TIMING_SDC=$(CURDIR)/constraints/func.sdc PLATFORM_DIR=$(FLOW_PLATFORM) \
	$(OPENROAD) -no_init -threads 8 -exit flow/report_timing.tcl | tee $(FLOW_WORK)/place_timing.rpt

floorplan-check: $(CHECK_STAGE)
	$(OPENROAD) -python -exit scripts/check_floorplan.py --odb $(CHECK_ODB) \
		--platform $(FLOW_PLATFORM) --config flow/config.mk $(CHECK_FLAGS)

floorplan-check-selftest: $(CHECK_STAGE)
	$(OPENROAD) -python -exit scripts/check_floorplan.py --odb $(CHECK_ODB) \
		--platform $(FLOW_PLATFORM) --config flow/config.mk $(CHECK_FLAGS) --selftest

clean-flow:
	rm -rf $(FLOW_WORK)

# the floorplan step's own checks fed an abutted stack, an off-grid SRAM, a larger and a smaller netlist
floorplan-selftest: synth
	$(OPENROAD) -python -exit flow/floorplan_selftest.py --odb $(SYNTH_ODB)
