SHELL := /bin/bash
CONFIG := signoff/micromesh_bounds.toml
PYTHON ?= python3
CHECK_STAGE ?= global-place

.PHONY: test check-model cases bench-sources bench unit-clear equiv equiv-selftest equiv-copies mutant-proofs mutant-proofs-selftest stage-key-selftest early

# continuous integration
test: check-model bench unit-clear equiv equiv-selftest power-split-selftest stage-key-selftest mutant-proofs global-place \
	floorplan-check floorplan-check-selftest floorplan-selftest early reset-paths-synth

check-model:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) tests/gen_cases.py

# the locked bench and cases stay as they are, and the release's runs and cases are a patch on copies
BENCH_SOURCES := build/bench/src

bench-sources:
	rm -rf $(BENCH_SOURCES)
	mkdir -p $(BENCH_SOURCES)/tests
	cp -a tb model $(BENCH_SOURCES)/
	cp -a tests/cases tests/gen_cases.py $(BENCH_SOURCES)/tests/
	patch -d $(BENCH_SOURCES) -p1 -s --no-backup-if-mismatch < tests/bench.patch

bench: bench-sources
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

# the input unit alone, for the count that lands at the clearing edge, which the ports cannot show,
# and the same bench on six faulty copies that must each fail
unit-clear:
	bash tests/unit/errors_clear.sh
	bash tests/unit/errors_clear.sh --selftest

# units rewritten after release 1.0 with the same function, against their 1.0 copies in tests/equiv/release;
# the input unit and the offset multiply-add changed function in release 1.4 and are left out
EQUIV_RELEASE := c47e151
EQUIV_UNITS := float_pack midpoint_adder direction_sum corner_generator rounding_adder lane_multiply_add expansion_lane

equiv:
	$(PYTHON) tests/equiv/lanes.py all
	$(PYTHON) tests/equiv/corners.py midpoint_adder
	$(PYTHON) tests/equiv/corners.py direction_sum
	$(PYTHON) tests/equiv/corners.py corner_generator

equiv-selftest:
	$(PYTHON) tests/equiv/lanes.py all --selftest
	for unit in midpoint_adder direction_sum corner_generator; do \
		if $(PYTHON) tests/equiv/corners.py $$unit --mutate; then echo "equiv-selftest: $$unit mutant missed"; exit 1; fi; \
	done
	@echo "equiv-selftest: PASS"

equiv-copies:
	for unit in $(EQUIV_UNITS); do git show $(EQUIV_RELEASE):rtl/$$unit.sv > tests/equiv/release/$$unit.sv; done

# mutants that the bench cannot catch, proven equivalent to the original unit in its setting
mutant-proofs:
	$(PYTHON) tests/proofs/prove.py

mutant-proofs-selftest:
	$(PYTHON) tests/proofs/prove.py --selftest

# stage keys that ignore the write time of a GDS or SPEF input, fed samples and faulty keys that must be caught
stage-key-selftest:
	$(PYTHON) flow/stage.py --selftest

early: $(CHECK_STAGE)
	signoff run $(CONFIG) --early $(CHECK_ODB) --out build/signoff/ci_early

-include flow/flow.mk
include flow/views.mk

# own checks on the final layout, which is the eco variant
FINAL_RESULTS ?= $(ECO_RESULTS)
PYTHON_EXE ?= python3

.PHONY: signoff own-checks own-checks-selftest reset-paths-synth reset-paths xcheck root-latency scan-shift slvt-share gds-layers l-utilisation throughput \
	power-split power-split-selftest power-estimate hold-count hold-count-selftest layout-compare layout-compare-selftest

# the asynchronously asserted reset flags reach only synchroniser stages and port gates, on the
# synthesised netlist in continuous integration and on the final one, and fail once their retiming is taken out
reset-paths-synth: synth
	$(PYTHON) scripts/reset_paths.py $(FLOW_RESULTS)/1_2_yosys.v
	$(PYTHON) scripts/reset_paths.py --selftest $(FLOW_RESULTS)/1_2_yosys.v

reset-paths:
	$(PYTHON) scripts/reset_paths.py $(FINAL_RESULTS)/6_final.v

xcheck:
	$(PYTHON) scripts/xcheck.py

throughput:
	$(PYTHON) scripts/throughput.py

root-latency:
	$(PYTHON) scripts/root_latency.py

scan-shift:
	$(PYTHON) scripts/scan_shift.py $(FINAL_RESULTS)/6_final.v

slvt-share:
	$(PYTHON) scripts/slvt_share.py $(FINAL_RESULTS)/6_final.v

gds-layers:
	$(PYTHON_EXE) scripts/gds_layers.py $(FINAL_RESULTS)/6_final.gds

l-utilisation:
	$(OPENROAD) -python -exit scripts/l_utilisation.py $(FINAL_RESULTS)/6_final.odb

# power by class, unit, clock gate and hold buffer from the sign-off power report
power-split:
	$(PYTHON) scripts/power_split.py --out build/power_split

power-split-selftest:
	$(PYTHON) scripts/power_split.py --selftest

# hold buffers in the final database by the step that inserted them, against the flow logs
hold-count:
	$(OPENROAD) -python -exit scripts/hold_count.py --results $(FLOW_RESULTS) --final $(ECO_RESULTS)/6_final.odb

hold-count-selftest:
	$(OPENROAD) -python -exit scripts/hold_count.py --results $(FLOW_RESULTS) --final $(ECO_RESULTS)/6_final.odb --selftest

# the design content of two databases of the same stage, for a rebuild: LAYOUT_A and LAYOUT_B name them
LAYOUT_A ?= $(ECO_RESULTS)/6_final.odb
layout-compare:
	test -n "$(LAYOUT_B)" || { echo "layout-compare: set LAYOUT_B to the database to compare with $(LAYOUT_A)"; exit 1; }
	$(OPENROAD) -python -exit scripts/layout_compare.py $(LAYOUT_A) $(LAYOUT_B)

layout-compare-selftest:
	$(OPENROAD) -python -exit scripts/layout_compare.py --selftest $(LAYOUT_A)

# the same split on a placed or clock-tree database, with placement parasitics and the workload's
# activity on that netlist; the sign-off power step fails on an unrouted database, after it has written
# the activity, so its exit status is ignored and the activity file is the proof
ESTIMATE_STAGE ?= 4_cts
ESTIMATE_DIR := $(CURDIR)/build/power_estimate/$(ESTIMATE_STAGE)
POWER_JOBS ?= 2

power-estimate:
	rm -rf $(ESTIMATE_DIR)
	mkdir -p $(ESTIMATE_DIR)/flow/base $(ESTIMATE_DIR)/flow/eco
	ln -s $(FLOW_RESULTS)/1_2_yosys.v $(ESTIMATE_DIR)/flow/base/1_2_yosys.v
	ln -s $(FLOW_RESULTS)/$(ESTIMATE_STAGE).odb $(ESTIMATE_DIR)/flow/eco/6_final.odb
	-signoff run $(CONFIG) --only power -j $(POWER_JOBS) -D flow=$(ESTIMATE_DIR)/flow --out $(ESTIMATE_DIR)/signoff
	test -s $(ESTIMATE_DIR)/signoff/activity/activity.tcl
	$(PYTHON) scripts/power_split.py --estimate $(FLOW_RESULTS)/$(ESTIMATE_STAGE).odb \
		--sdc $(FLOW_RESULTS)/$(ESTIMATE_STAGE).sdc --activity $(ESTIMATE_DIR)/signoff/activity/activity.tcl \
		--out $(ESTIMATE_DIR) $(if $(POWER_REFERENCE),--reference $(POWER_REFERENCE))

own-checks: reset-paths xcheck throughput root-latency scan-shift slvt-share gds-layers l-utilisation

own-checks-selftest:
	$(PYTHON) scripts/reset_paths.py --selftest $(FINAL_RESULTS)/6_final.v
	$(PYTHON) scripts/xcheck.py --selftest
	$(PYTHON) scripts/throughput.py --selftest
	$(PYTHON) scripts/root_latency.py --selftest
	$(PYTHON) scripts/scan_shift.py --selftest $(FINAL_RESULTS)/6_final.v
	$(PYTHON) scripts/slvt_share.py --selftest $(FINAL_RESULTS)/6_final.v
	$(PYTHON_EXE) scripts/gds_layers.py --selftest $(FINAL_RESULTS)/6_final.gds
	$(OPENROAD) -python -exit scripts/l_utilisation.py --selftest $(FINAL_RESULTS)/6_final.odb

# the whole sign-off: every stage from a clean checkout, the sign-off command and the own checks
# RECORD=1 writes the main figures to runs/signoff.csv in place of comparing them
signoff: eco bench-sources
	$(MAKE) -j4 views VIEWS_RESULTS=$(FINAL_RESULTS)
	status=0; \
	signoff run $(CONFIG) $(if $(RECORD),--record) --out build/signoff/micromesh_bounds || status=1; \
	for rail in VDD VSS; do \
		$(PYTHON_EXE) scripts/drop_map.py --rail build/signoff/micromesh_bounds/ir/$$rail.voltage.csv \
			--supply $$([ $$rail = VDD ] && echo 0.63 || echo 0) --out build/signoff/drop_$$rail.png || status=1; \
	done; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status
