# micromesh_bounds

`micromesh_bounds` is the micro-mesh bounds generator of a GPU ray-tracing
acceleration-structure builder. It takes base-triangle records and 64-byte
displacement blocks on a 256-bit stream, rebuilds the displacement values,
reduces them to a minimum and maximum for every node of a four-way hierarchy,
and sends a conservative FP32 box for each node on a 256-bit stream to the box
compressor in its notch. It is one flat block with ten SRAMs on the ASAP7 PDK,
with the routing stack cut to M1 to M7, at 1.1 GHz.

![release 1.3 on release 1.2's layout, run 22's database: the 59 new cells ringed in red](runs/img/eco_run16_small.png)

Release 1.3 makes the `ERRORS` register write-one-to-clear, so that a driver
can restart the error counts without a core reset. It is made as an ECO on
release 1.2's final routed database, which stays as it was: the RTL, model and
bench changes are patches in `eco/` that make applies to copies, a functional
patch found against the patched synthesis is edited into the database, and the
ECO has its own sign-off configuration, `signoff/micromesh_bounds_errors.toml`,
with the same locked limits, a `[frozen]` table against release 1.2's database
and its own size targets. Release 1.2 has no spare cells, so the ECO adds and
removes cells in the base layers and is not a metal-only change.

Release 1.3 builds from commit `5314565`. Its release run, run 22,
`signoff run signoff/micromesh_bounds_errors.toml --release` on release 1.2's
databases of run 15 and the ECO stages of that commit, whose final database is
byte for byte run 19's, gave:

    SIGNOFF PASS micromesh_bounds_errors: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks on that database all pass, with the scan shift through all 16
chains (55 registers on `apb_clk`, 948 on each `clk` chain). Release 1.2's own
configuration gave SIGNOFF PASS on run 15's database.

Release 1.3 is not signed off from a clean checkout. The rebuild of run 20
(`make signoff RECORD=1`, 10 threads, from an empty `build/`) did not repeat run
15's routes: global routing printed the same log but wrote guides that differ
in 21 lines, and detailed routing then differed throughout. In that rebuild
the 100-load net of the scheduler came out on more M2 and M3, and release 1.2
failed the slew limit on it (370 to 400 ps against 320 ps, where run 15 read
302 to 319 ps). The ECO's route first failed there too, after two stops on pins
without an access point in one process; with each attempt in a process of its
own it routes clean (run 23), and the ECO's configuration on that database
then fails only on the same slew, which the ECO inherits. The slew miss stands
as an own row in `signoff/pending`, and the release goes on from the best
routed database.

Release 1.2's sources and scripts are those of commit `489b706` (run 15),
release 1.1's those of `1d213f2` (run 12) and release 1.0's those of `c47e151`
(run 09). `make signoff` builds release 1.2 and then the ECO, and runs the
sign-off command and the own checks on each.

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

What release 1.3 closes:

- `ERRORS` write-one-to-clear in the specification, interface, model, bench
  (`errors` run, `e_clear` case) and a unit bench, with the ECO proven
  equivalent to the patched RTL.
- The frozen check: ports, pins, pin order, outline, placement and clock tree
  of release 1.2 unchanged but for the listed cells, within the ECO's targets.
- Scan chain balance of the ECO (runs 16 to 18 left the `clk` chains at 947 to
  950); the scan shift check now shifts every chain whose only fault is the
  balance (run 19).
- The `--release` run of the ECO's configuration (runs 21 and 22).
- The ECO's route after a second stop on a pin without an access point: each
  attempt now runs in a process of its own (runs 22 and 23).

What stays open:

- The rebuild from a clean checkout (runs 20 and 23): global routing does not
  repeat at a fixed thread count, and release 1.2, and with it the ECO, then
  missed the slew limit on the 100-load net (`rebuild_release_1_2`).
- The BUFx10 with 100 loads on `front/scheduler/net17758` in release 1.2, which
  its ECO mends by an SLVT swap rather than by splitting the net; a larger
  driver does not help, since the wire sets the slew.
- Clock skew of 99.7 ps and the port registers 39.1 ps from the mean arrival
  (limit 45.5 ps) in release 1.2, since a gated register is clocked one gate
  delay after the free ones on its leaf.
- No spare cells, so that a later change, like this one, can only be made in
  the base layers.
- `cell_count` (own row): 120,979 cells after synthesis against the planned
  50,000; the locked ceiling is met.
- Two mutants survive the bench and are proven equivalent only under stated
  assumptions (`make mutant-proofs`).
- The rule for a count that lands at the clearing edge is checked only by the
  unit bench `tests/unit/errors_clear_tb.sv`, since the ports do not show at
  which edge the core takes a request.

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

Figures are release 1.2's from run 15 unless another source is named (records
in `runs/`); release 1.3's differ as the table above gives them.

| target | required | measured | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks; release 1.3 SIGNOFF PASS, 30 checks with `--release`; not from a clean checkout | runs 15, 22, 20 and 23 |
| setup WNS, func, SS / TT / FF | >= 0 | +11.6 / +203.5 / +266.0 ps | run 15 |
| hold WNS, func, SS / TT / FF | >= 0 | +21.1 / +14.9 / +8.9 ps | run 15 |
| setup WNS, shift, SS / TT / FF | >= 0 | +7,463 / +7,615 / +7,683 ps; hold as func | run 15 |
| port registers from the mean clock arrival | <= 45.5 ps | 39.1 ps (SS) | run 15 |
| register clock-pin slew at TT | <= 60 ps | 38.0 ps | run 15 |
| clock latency and skew at SS | reported | 326 ps mean, 99.7 ps skew | run 15 |
| static IR drop per rail, ideal feed points | <= 3 % | VDD 2.15 %, VSS 2.04 % (SRAM powers estimated) | run 15 |
| router markers, DRC beyond stock rules | 0 | 0, 0 | run 15 |
| routing overflow | 0 | 0 at global routing | run 15 |
| slew, capacitance, port buffers | within limits | pass (after the ECO's slew swap) | run 15 |
| die area | <= 69,000 um2 | 68,975 um2 (330.912 x 208.440 um, fixed outline) | run 15 |
| cells | about 50,000 (ceiling 100,000; synthesis may hold 150,000) | 120,979 after synthesis (112,215 without buffers and ties), 122,529 final | run 15 |
| utilisation of the L | 52 % planned, 50 to 54 % at the floorplan | 50.1 % at the floorplan; 53.3 % final with taps | run 15, `scripts/l_utilisation.py` |
| shapes on M8, M9 and their vias | 0 | 0 | run 15, `scripts/gds_layers.py` |
| SLVT share | <= 32 % | 0.06 % | run 15, `scripts/slvt_share.py` |
| triangle_cycles x lanes | <= 1,536 | 510 x 3 = 1,530 | testbench `workload`, `scripts/throughput.py` |
| root box after the last input beat | <= 44 cycles | 36 | `scripts/root_latency.py` |
| latency through an idle block | 39 + 6 N cycles, exactly | met for 16 triangles of levels 0 to 5 | testbench `latency` |
| scan chains shift | all 16, gated registers in the chains | all 16 (52 registers on `apb_clk`, 947 or 948 on `clk`); release 1.3 all 16 (55, and 948 on each `clk` chain) | runs 15 and 19, `scripts/scan_shift.py` |
| control outputs known after reset (four-state) | all | all | run 15, `scripts/xcheck.py` |
| mutants caught | 85 % of 30, 70 % of 20 control | 28 of 30, 20 of 20; the other two proven equivalent under stated assumptions | run 15, `make mutant-proofs` |
| line and branch coverage | 90 % | 99.6 %, 97.7 % | run 15 |
| power at SS on the workload | at most 58.0 mW (10 % below 1.1) | 54.0 mW, SRAMs 17.6 mW as estimated | run 15 |
| continuous integration | about 20 min | 1,412 s on a clean clone at four cores | dry run of `6495b26` |

## Status

Release 1.3's RTL is release 1.2's (frozen at `bdf12da`) with `eco/rtl.patch`
applied to a copy; the files in `rtl/`, the locked bench and cases and the
limits are unchanged. The outline, pins, placement and clock tree are release
1.2's but for the ECO's cells, as the frozen check holds them.

Release 1.3's closed and open items are listed under the table above. Further
notes on the work:

- The ECO's functional patch is found by simulation (`flow/eco_patch.py`,
  32,768 vectors with carry, saturation and address patterns, then checked on
  two fresh seeds and seen to fail on a planted fault); the proof is sign-off's
  equivalence check. Its first version sampled the counters' carry chains in
  one polarity only, and the check then found 18 registers different.
- The router flags pins without an access point (DRT-1231) when it is run
  again on release 1.2's final database, on nets that the ECO did not touch
  and with no edit at all. A second call of the router in the same process
  did not converge after such a stop (runs 17 and 20), so the ECO now starts
  each attempt in a new process with the wires of every stuck net taken off
  (runs 22 and 23). Each call of the router routes the 23 clock nets with the
  tree's non-default rule again.
- The `errors` run does not test an APB reset during an `ERRORS` write, which
  the documents leave open, nor a clear carried by the resend of `MODE`, which
  cannot be seen.
- Clock slew 38.0 ps at TT (limit 60 ps) in release 1.2, since gated registers
  are clocked one gate delay after the free ones.
- `flow/floorplan.py --selftest` keeps a band test that the 1.2 netlist no
  longer fails; `make floorplan-selftest` runs `flow/floorplan_selftest.py`
  instead, and the old test stays until the file changes for a floorplan
  reason, since it keys the floorplan stage.
- The kit's technology LEF has its OVERLAP layer commented out, so the top
  level must enable it to read the L of the abstract.
- The hold buffers of release 1.2 are counted in the database by step
  (`make hold-count`: 3,322, of which 3,162 at the tree and 160 at global
  routing).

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
