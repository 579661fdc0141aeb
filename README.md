# micromesh_bounds

`micromesh_bounds` is the micro-mesh bounds generator of a GPU ray-tracing
acceleration-structure builder. It takes base-triangle records and 64-byte
displacement blocks on a 256-bit stream, rebuilds the displacement values,
reduces them to a minimum and maximum for every node of a four-way hierarchy,
and sends a conservative FP32 box for each node on a 256-bit stream to the box
compressor in its notch. It is one flat block with ten SRAMs on the ASAP7 PDK,
with the routing stack cut to M1 to M7, at 1.1 GHz.

![release 1.4, run 24's build after the clock-fix stage: routing layers M2 to M7](runs/img/route_run24_small.png)

Release 1.4 mends three defects of release 1.3's RTL and is laid out as a new
run from the mended sources, with the same outline, pins and SRAM placement:

- an offset of a node with height 1 came out one or more units low when the
  bias cancelled part of the product, so its box could miss the exact box
  (`offset_multiply_add` now keeps one more bit below the product);
- a record beat after a block beat that took the place of the second record
  beat was taken as that second beat, which lost the next triangle and
  miscounted `ERRORS` (`input_unit`);
- the APB side read the core-reset flag, which rises at any time relative to
  `apb_clk`, as data in registers that it does not reset, so one exchange
  could see two values of it. Every register now reads its domain's reset
  and the APB side's core-reset flag at clock edges, and only the port gates
  take the raw resets at once (`reset_sync`, `micromesh_bounds`, `apb_regs`).

Release 1.3's `ERRORS` write-one-to-clear, which was an ECO on release 1.2's
layout, is part of the sources now.

Release 1.4 builds from commit `8dff4b9`. Run 24 built it from a clean clone
with an empty `build/` (`make signoff RECORD=1`, eight threads). Its first
sign-off failed only the clock checks: four leaf clock gates of the scheduler
drove registers up to 85 um apart (105 ps of clock slew at TT against 60 ps),
and a port register sat 50.5 ps after the mean clock arrival against 45.5 ps.
The `clock-fix` stage now gives those gates and that register's buffer larger
or faster cells on the finished database and routes their nets again. The
release run, run 26, `signoff run signoff/micromesh_bounds.toml --release` at
`8dff4b9` on run 24's build after that stage, gave

    SIGNOFF PASS micromesh_bounds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the own checks on that database passed (`make own-checks`: reset paths, four-state reset, throughput 1,530, root latency 36 cycles, scan shift through all 16 chains, SLVT 0.03 %, no M8 or M9 shapes, 53.57 % of the L).

Run 27, `make signoff RECORD=1` on the same build at commit `5ca71d0` (every
stage and view unchanged by its key), gave `SIGNOFF PASS micromesh_bounds: 28
passed` (the record check writes in place of comparing) and wrote
`runs/signoff.csv` from the final database; `make own-checks-selftest` and
`make power-split` ran on it (run record "Run 24: release 1.4 from a clean clone", section "Run 27: record on the final database").

Run 28, a second build from a clean clone of `1a36e58` (`make signoff`, eight
threads), wrote every stage key that run 24 wrote and the same final design
(`make layout-compare`; the final netlist and DEF are the same byte for byte),
and gave `SIGNOFF PASS micromesh_bounds: 29 passed`. Run 29, the release run at
`6041140` (which adds the bench's test-mode pulses) on run 24's build, gave

    SIGNOFF PASS micromesh_bounds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

## Release 1.3 to 1.4

| figure | release 1.3 (run 22) | release 1.4 (run 26) |
|---|---|---|
| cells after synthesis, without buffers and ties | 120,997, - | 120,122, 111,334 |
| setup WNS func SS / TT / FF (ps) | +12.4 / +205.8 / +262.2 | +14.7 / +170.6 / +242.4 |
| hold WNS func SS / TT / FF (ps) | +20.2 / +14.9 / +7.7 | +17.8 / +15.7 / +6.8 |
| setup WNS shift SS / TT / FF (ps) | +7465.4 / +7616.8 / +7685.0 | +7453.7 / +7581.6 / +7653.4 |
| port registers from the mean clock arrival (ps, limit 45.5) | 40.5 | 37.5 |
| clock skew, clock slew at TT (ps) | 100.3, 38.3 | 103.3, 48.7 |
| power at SS on the workload (mW) | 54.03 | 53.99 |
| static IR drop (%) | 2.15 | 2.19 |
| cells placed, standard-cell area (um2) | 122563, 16568 | 123359, 16712 |
| wire length (um) | 739,325 | 750,235 |
| router violations, DRC beyond stock rules | 0, 0 | 0, 0 |
| scan chains (registers) | 55 on `apb_clk`, 948 on each `clk` chain | 56 on `apb_clk`, 948 or 949 on each `clk` chain |

Every figure of release 1.3 is from run 22's sign-off report and every figure
of release 1.4 from run 26's. Power and drop rest on the typical-only SRAM
views and are estimates. The layout is new, so the figures move with the
placement and routes as well as with the mends. The resize step now bounds
every net's fanout at 32, which split 756 nets with 1,236 buffers, and no net
keeps the 100 loads on one driver that broke the slew limit in run 20.

Release 1.3's ECO stages (`eco/`, `flow/eco_errors.py`, `flow/eco_merge.py`,
`flow/eco_patch.py`, `flow/eco_errors_*.tcl` and
`signoff/micromesh_bounds_errors.toml`) stay in the tree and run at commit
`5314565`, where they build release 1.3 on release 1.2's layout; the Makefile no
longer includes them. Release 1.2's sources and scripts are those of commit
`489b706` (run 15), release 1.1's those of `1d213f2` (run 12) and release 1.0's
those of `c47e151` (run 09).

## Release 1.2 to 1.3

| figure | release 1.2 (run 15) | release 1.3 (run 22) |
|---|---|---|
| cells added, removed, resized, moved (frozen check) | - | 59, 25, 0, 0 |
| nets rerouted (frozen check, target 250) | - | 233 |
| `clk` scan chains (registers) | 947 to 948 | 948 |
| setup WNS func SS / TT / FF (ps) | +11.6 / +203.5 / +266.0 | +12.4 / +205.8 / +262.2 |
| hold WNS func SS / TT / FF (ps) | +21.1 / +14.9 / +8.9 | +20.2 / +14.9 / +7.7 |
| setup WNS shift SS / TT / FF (ps) | +7463.2 / +7614.5 / +7682.7 | +7465.4 / +7616.8 / +7685.0 |
| hold WNS shift SS / TT / FF (ps) | +21.1 / +14.9 / +8.9 | +20.2 / +14.9 / +7.7 |
| port registers from the mean clock arrival (ps, limit 45.5) | 39.1 | 40.5 |
| clock skew, clock slew at TT (ps) | 99.7, 38.0 | 100.3, 38.3 |
| power at SS on the workload (mW) | 54.02 | 54.03 |
| static IR drop (%) | 2.15 | 2.15 |
| cells placed, standard-cell area (um2) | 122529, 16564 | 122563, 16568 |
| router violations, DRC beyond stock rules | 0, 0 | 0, 0 |

The ECO adds 53 gates, 5 registers and a port buffer, removes 25 gates that
the patch left without a load, and rewires 42 pins (the functional patch of
`flow/eco_patch.py`). To keep the `clk` scan chains within one register of
each other, it then moves 15 existing registers one chain over, each into a
link of the next chain that passes within 5 um, by reconnecting scan inputs
only (run 19). Every figure of release 1.2 is from run 15's sign-off report
and every figure of release 1.3 from run 22's. Power and drop rest on the
typical-only SRAM views and are estimates.

## Release 1.1 to 1.2

The RTL is release 1.1's (frozen at `bdf12da`). Synthesis now gives every bank
of eight or more registers with a shared enable its own clock gate, the gates
return at the leaves of the clock tree, the tree has smaller leaf buffers and
no dummy loads, the scan chains are walked leaf by leaf after the tree, and
hold repair may use the HB delay cells. Run 14 records how each part was
judged. Power at SS on the bench workload, from `make power-split` on each
release's sign-off report:

| class (mW) | release 1.1 (run 12) | release 1.2 (run 15) |
|---|---|---|
| clock tree | 12.80 | 6.84 |
| clock gates | 0.00 | 0.79 |
| register clock pins | 13.52 | 9.08 |
| register data | 2.56 | 2.64 |
| combinational, without hold buffers | 16.11 | 15.60 |
| hold buffers | 0.40 | 0.13 |
| leakage | 1.45 | 1.32 |
| SRAMs (as the specification estimates them) | 17.63 | 17.63 |
| total | 64.47 | 54.02 |

| figure | release 1.1 (run 12) | release 1.2 (run 15) |
|---|---|---|
| cells after synthesis | 132,115 | 120,979 |
| cells without buffers and ties (size check) | 121,867 | 112,215 |
| flip-flops | 14,337 | 14,337 |
| clock gates | 3 | 3 of the RTL and 1,031 leaf gates (90 gates of synthesis) |
| registers behind a gate | 11,796 of 14,278 | 13,191 of 14,278 (5,070 behind the leaf gates) |
| hold buffers | 7,731 by the flow logs (7,491 at the tree, 240 at global routing), not counted in the database | 3,322 in the database by `make hold-count` (3,162 at the tree, 160 at global routing) |
| clock-tree cells | 1,463 BUFx12 and 1,095 dummy loads | BUFx12 above the leaves, BUFx8 leaves of about 20 registers, no dummy loads |
| cells placed, standard-cell area final | 137,884, 17,744 um2 | 122,529, 16,564 um2 |
| setup WNS func SS / TT / FF | +13.7 / +191.1 / +254.2 ps | +11.6 / +203.5 / +266.0 ps |
| hold WNS SS / TT / FF | +2.6 / +6.6 / +2.4 ps | +21.1 / +14.9 / +8.9 ps |
| clock latency at SS, skew, port registers from the mean | 346 ps, 43.8 ps, 15.5 ps | 326 ps, 99.7 ps, 39.1 ps |
| register clock-pin slew at TT | 19.9 ps | 38.0 ps |
| static IR drop VDD / VSS | 2.42 % / 2.39 % | 2.15 % / 2.04 % |

The aim was at most 58.0 mW and at most half of release 1.1's hold buffers.
Both are met. The tree's log reports 1,554 hold buffers where its hold pass
left 3,162 in the database, because OpenROAD sets its count back to zero when
it takes back a trial buffer (one take-back, `hold20563`, at line 700 of
`4_1_cts.log`); `scripts/hold_count.py` matches the database to the logs step
by step. Release 1.1's figure is from its logs alone and may be low for the
same reason, which would only widen the margin. The clock skew and the port registers' distance from the mean
arrival grew, since a gated register is clocked one gate delay after the free
registers on its leaf.

## Targets

Figures are release 1.4's from run 26, the release run on run 24's build (records in `runs/`); runs 28 and 29 gave the same figures.

| target | required | measured | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release`, 29 checks; run 24's first sign-off failed the clock checks before the clock-fix stage | runs 24 and 26 |
| setup WNS, func, SS / TT / FF | >= 0 | +14.7 / +170.6 / +242.4 ps | run 26 |
| hold WNS, func, SS / TT / FF | >= 0 | +17.8 / +15.7 / +6.8 ps | run 26 |
| setup WNS, shift, SS / TT / FF | >= 0 | +7453.7 / +7581.6 / +7653.4 ps; hold as func | run 26 |
| port registers from the mean clock arrival | <= 45.5 ps | 37.5 ps (SS) | run 26 |
| register clock-pin slew at TT | <= 60 ps | 48.7 ps | run 26 |
| clock latency and skew at SS | reported | 346 ps mean, 103.3 ps skew | run 26 |
| static IR drop per rail, ideal feed points | <= 3 % | VDD 2.19 %, VSS 2.00 % (SRAM powers estimated) | run 26 |
| router markers, DRC beyond stock rules | 0 | 0, 0 | run 26 |
| routing overflow | 0 | 0 at global routing | run 26 |
| slew, capacitance, port buffers | within limits | pass | run 26 |
| die area | <= 69,000 um2 | 68,975 um2 (330.912 x 208.440 um, fixed outline) | run 26 |
| cells | about 50,000 (ceiling 100,000; synthesis may hold 150,000) | 120,122 after synthesis (111,334 without buffers and ties), 123,359 placed | run 26 |
| utilisation of the L | 52 % planned, 49 to 54 % at the floorplan | 49.96 % at the floorplan; 53.57 % final with taps | run 26, `scripts/l_utilisation.py` |
| shapes on M8, M9 and their vias | 0 | 0 | run 26, `scripts/gds_layers.py` |
| SLVT share | <= 32 % | 0.03 % | run 26, `scripts/slvt_share.py` |
| triangle_cycles x lanes | <= 1,536 | 510 x 3 = 1,530 | testbench `workload`, `scripts/throughput.py` |
| root box after the last input beat | <= 44 cycles | 36 | `scripts/root_latency.py` |
| latency through an idle block | 39 + 6 N cycles, exactly | met for 16 triangles of levels 0 to 5 | testbench `latency` |
| scan chains shift | all 16, gated registers in the chains | all 16 (56 registers on `apb_clk`, 948 or 949 on `clk`) | run 26, `scripts/scan_shift.py` |
| control outputs known after reset (four-state) | all | all | run 26, `scripts/xcheck.py` |
| reset flags reach only synchroniser stages and port gates | all | all | run 26, `scripts/reset_paths.py` |
| mutants caught | 85 % of 30, 70 % of 20 control | 28 of 30, 20 of 20; the other two proven equivalent under stated assumptions | run 26, `make mutant-proofs` |
| line and branch coverage | 90 % | 99.7 %, 98.1 % | run 26 |
| power at SS on the workload | at most 58.0 mW (10 % below 1.1) | 53.99 mW, SRAMs 17.6 mW as estimated | run 26 |
| continuous integration | about 20 min | 1,454 s on a clean clone at four cores | dry run of `6041140` |

## Status

The locked bench and cases and the limits are unchanged. The release's bench
additions are in `tests/bench.patch`.

What stays open:

- `cell_count` (own row): 120,122 after synthesis (111,334 without buffers and ties), 123,359 placed against the planned 50,000; the locked
  ceiling is met.
- The databases' bytes differ between builds of the same sources from global
  routing on, while their content does not: runs 24, 25 and 28 wrote the same
  global-routing content and runs 24 and 28 the same final layout, at eight
  threads. Run 20 (release 1.2) found its guides different in 21 lines, so
  repeatability is shown for release 1.4's build at eight threads only.
- The clock-fix stage names five cells of this netlist. A netlist that differs
  (new RTL or synthesis) needs the stage's list found again from its own
  sign-off; the stage stops when a named cell is missing or has another
  master.
- The leaf clock gates of synthesis are returned one per leaf net at the
  centre of their registers, and an ICGx2 can then drive registers 85 um
  apart. The clock-fix stage mends the four such gates of this layout; the
  clock-tree step itself still sizes gates by register count alone.
- Clock skew of 103.3 ps at SS and the port registers 37.5 ps from the mean
  arrival (limit 45.5 ps), since a gated register is clocked one gate delay
  after the free ones on its leaf.
- No spare cells, so that a later change can only be made in the base layers.
- Two mutants survive the bench and are proven equivalent only under stated
  assumptions (`make mutant-proofs`).
- The rule for a count that lands at the clearing edge is checked only by the
  unit bench `tests/unit/errors_clear_tb.sv`, since the ports do not show at
  which edge the core takes a request.
- With `test_mode` high the bench checks the bypass only by its effect (a
  reset pulse between two clock edges drops the port signals and resets no
  register). The bypassed reset paths are timed only in the shift mode, which
  bounds them by one shift period with no hold check; there is no capture
  mode in the constraints.
- With `clk` slower than about 13 ns, an `apb_rst_n` that cuts a resend of
  `MODE` can leave the core's late acknowledge to finish the next exchange, so
  that an `ERRORS` write clears twice (`tests/unit/back_end.sh`, seeds 19 and
  35, kept as known misses). At the 909 ps clock the acknowledge settles while
  the APB registers are still in reset.
- A core reset shorter than the specified 40 ns can go unseen by the APB side,
  which then does not send `MODE` again until the next exchange.
- The `errors` run does not test an APB reset during an `ERRORS` write, whose
  outcome the interface leaves to chance, nor a clear carried by the resend of
  `MODE`, which cannot be seen.
- The kit's technology LEF has its OVERLAP layer commented out, so the top
  level must enable it to read the L of the abstract.

## Building and testing

The project needs these tools, as installed on the machine: `signoff` (the
sign-off command, which is the project's sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`) and Python 3.

| command | does |
|---|---|
| `make test` | the continuous-integration test: model self-test, the lock, design, bench, coverage and mutant checks, the clear unit bench, the equivalence checks against release 1.0 and their self-test, the mutant proofs, the power-split and stage-key self-tests, the flow through global placement, the floorplan check, `signoff run --early` on the globally placed database, and the reset-path check on the synthesised netlist with its self-test |
| `make signoff` | every stage from a clean checkout to GDS, the hand-off views, `signoff run` and the project's own checks (`RECORD=1` writes `runs/signoff.csv`) |
| `make bench-sources` | copies of `tb/`, `model/`, the cases and their generator in `build/bench/src`, with `tests/bench.patch` applied; the sign-off bench runs there |
| `make unit-clear` | the clear-timing unit bench of `ERRORS` and its six faulty copies |
| `make reset-paths-synth`, `make reset-paths` | every asynchronously set or cleared flip-flop must reach only synchroniser stages and output ports, on the synthesised or the final netlist; the self-test takes the retiming stages out and must fail |
| `make hold-count` | hold buffers in the final database by the step that inserted them, against the flow logs (`make hold-count-selftest` plants wrong counts) |
| `make layout-compare LAYOUT_B=...` | the design content of two databases (placement, pins, connections, routes and global-routing guides, as DEF text and guides) compared section by section, the final database against `LAYOUT_B` unless `LAYOUT_A` is set; for a rebuild whose database bytes differ (`make layout-compare-selftest` moves a cell, doubles a guide and takes out one net's routes, and must see each) |
| `make check-model` | the reference model's self-test |
| `make bench` | `signoff run ... --only lock,design,bench,coverage,mutants` |
| `make equiv`, `make equiv-selftest` | each unit rewritten after release 1.0 without a change of function against its 1.0 copy in `tests/equiv/release`, and the same checks fed a wrong edit, which must fail |
| `make mutant-proofs` | equivalence proofs of two mutants that the bench cannot catch (`tests/proofs`) |
| `make mutant-proofs-selftest` | the same proofs fed a mutant that is not equivalent and a proof cut short, which must both fail |
| `make synth`, `floorplan`, `global-place`, `place`, `cts`, `grt`, `route`, `finish` | the flow stages, into `build/flow`, each run again only when the content of its inputs changes |
| `make eco` | setup repair on the routed database, then hold repair judged one corner and mode at a time, into the `eco` variant |
| `make views` | GDS, LEF, netlists, SPEF, SDC and Liberty at SS, TT and FF in func and shift, and the output pin order, in `build/views`, then their checks (`make views-selftest` plants faults); each view reruns only when the content of its inputs changes |
| `make own-checks` | reset paths, four-state reset check, throughput, root latency, scan shift, SLVT share, M8 and M9 shapes, utilisation of the L |
| `make own-checks-selftest` | the same scripts fed with faults that each must catch |
| `make power-split`, `make power-split-selftest` | the sign-off power at SS by class, unit, clock gate and hold buffer, as list-tables and JSON in `build/power_split` (about 4 minutes), and the same split fed faults that it must catch |
| `make power-estimate ESTIMATE_STAGE=4_cts` | the same split on `4_cts.odb` or `3_place.odb` with placement parasitics and the workload's activity on that netlist (about 8 minutes) |
| `make stage-key-selftest` | the stage keys fed a GDS and a SPEF written again with a new time, which must key the same, and with one byte changed, which must not, and fed faulty keys that must be caught |
| `make floorplan-check` | the globally placed design held to the floorplan, supply and scan targets |
| `make floorplan-selftest` | the floorplan step's checks fed an abutted SRAM stack, an off-grid SRAM, a netlist a fifth larger and one a tenth smaller |

`scripts/unit_table.py` and `scripts/unit_slack.py` give cells and placed
slack per unit, `scripts/feed_points.py` writes the feed points of the
sign-off configuration from the outline, and `scripts/model_ranges.py` reads
the arc ranges of the integration notes from the models. `build/` is not
committed. Every result rebuilds from the committed files.

## Contents

| folder | holds |
|---|---|
| `doc/` | the specification, interface, arithmetic, microarchitecture, floorplan, verification, design review and integration notes |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` the SRAM models |
| `tb/`, `tests/` | the top-level testbench, its generated cases and their generator, the release's bench patch, unit testbenches, the equivalence checks against release 1.0 and the benches of the own checks |
| `model/` | the Python reference model and its self-test |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/`, `scripts/` | the flow configuration, hooks, floorplan generator, platform set-up, views and checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list; `micromesh_bounds_errors.toml` is release 1.3's ECO configuration, which runs at commit `5314565` |
| `eco/` | release 1.3's ECO: patches of the RTL, the model and the bench, its design file and its make stages, which run at commit `5314565` and are not part of the build |
| `runs/` | the table of runs, a record of each run that decided something and `signoff.csv` |
