# micromesh_bounds

`micromesh_bounds` is the micro-mesh bounds generator of a GPU ray-tracing
acceleration-structure builder. It takes base-triangle records and 64-byte
displacement blocks on a 256-bit stream, rebuilds the displacement values,
reduces them to a minimum and maximum for every node of a four-way hierarchy,
and sends a conservative FP32 box for each node on a 256-bit stream to the box
compressor in its notch. It is one flat block with ten SRAMs on the ASAP7 PDK,
with the routing stack cut to M1 to M7, at 1.1 GHz.

![routed layout, run 12: routing layers M2 to M7](runs/img/route_run12_small.png)

Release 1.1 is signed off. Run 12 rebuilt the layout from a clean checkout
(synthesis to global placement from commit `21af563`, skipped on their content
keys when the clone moved to `2d03daf`; placement to sign-off from
`2d03daf`) and gave:

    SIGNOFF PASS micromesh_bounds: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

`signoff run signoff/micromesh_bounds.toml --release` on the same build, which
also compares the main figures with the `runs/signoff.csv` just written, gave:

    SIGNOFF PASS micromesh_bounds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

No file that builds the layout or the views changed after `2d03daf`. Release
1.0 is commit `c47e151` (run 09).

## Release 1.0 to 1.1

Release 1.1 is a smaller netlist at unchanged function and rate, in an outline
derived from it by the rule of release 1.0 (an L with a 1.6 : 1 bounding box,
the northeast notch 40 % of the width by 45 % of the height, 52 % utilisation
at the floorplan step). Every output bit and cycle at the ports is unchanged:
the locked testbench passes, and `make equiv` compares each changed unit with
its 1.0 source. Release 1.0 stays buildable from commit `c47e151`, which holds
its RTL, flow and records (run 09).

| figure | release 1.0 (run 09) | release 1.1 (run 12) |
|---|---|---|
| cells after synthesis | 137,268 | 132,115 |
| cells without buffers and ties (size check) | 126,452 | 121,867 |
| flip-flops | 15,099 | 14,337 |
| standard-cell area at synthesis | 16,573 um2 | 16,013 um2 |
| cells placed, standard-cell area final | 140,995, 18,092 um2 | 137,884, 17,744 um2 |
| die (bounding box) | 334.368 x 210.600 um, 70,418 um2 | 330.912 x 208.440 um, 68,975 um2 |
| power at SS, workload | 65.7 mW | 64.5 mW |
| setup WNS func SS / TT / FF | +12.9 / +190.5 / +269.0 ps | +13.7 / +191.1 / +254.2 ps |
| hold WNS func SS / TT / FF | +20.8 / +14.9 / +0.5 ps | +2.6 / +6.6 / +2.4 ps |
| setup WNS shift SS / TT / FF | +7,443 / +7,601 / +7,685 ps | +7,457 / +7,602 / +7,665 ps |
| static IR drop VDD / VSS | 2.46 % / 2.38 % | 2.42 % / 2.39 % |

The aim for 1.1 was at most 100,000 cells without buffers and ties and 25 %
less standard-cell area at synthesis (12,430 um2). It is missed: the gain is
3.6 % in cells without buffers and ties, 3.4 % in area at synthesis and 1.9 % in final cell area, and the die is 2.0 % smaller. Run 10 records
the three attempts. Area-only mapping of the whole netlist reached 107,037
cells and 13,252 um2, and with prefix carry networks and the 1.1 RTL 101,559
cells and 12,719 um2, but both missed setup by 0.7 to 1 ns at placement. The
lanes, the corner generator's adders and the offset unit hold about 60 % of
the area and meet 909 ps only with the speed mapping, and port-exact
behaviour leaves little to share. The own row `cell_count` in
`signoff/pending` carries the figure.

## Targets

Figures are from run 12 unless another source is named (records in `runs/`).

| target | required | measured | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | run 12 |
| setup WNS, func, SS / TT / FF | >= 0 | +13.7 / +191.1 / +254.2 ps | run 12 |
| hold WNS, func, SS / TT / FF | >= 0 | +2.6 / +6.6 / +2.4 ps (at scan inputs) | run 12 |
| setup WNS, shift, SS / TT / FF | >= 0 | +7,457 / +7,602 / +7,665 ps; hold as func | run 12 |
| port registers from the mean clock arrival | <= 45.5 ps | 15.5 ps (SS) | run 12 |
| register clock-pin slew at TT | <= 60 ps | 19.9 ps | run 12 |
| clock latency and skew at SS | reported | 346 ps mean, 43.8 ps skew | run 12 |
| static IR drop per rail, ideal feed points | <= 3 % | VDD 2.42 %, VSS 2.39 % (SRAM powers estimated) | run 12 |
| router markers, DRC beyond stock rules | 0 | 0, 0 | run 12 |
| routing overflow | 0 | 0 at global routing | run 12 |
| slew, capacitance, port buffers | within limits | pass (worst slew 298 ps of 320) | run 12 |
| die area | <= 70,500 um2 | 68,975 um2 (330.912 x 208.440 um, fixed outline) | run 12 |
| cells | about 50,000 (ceiling 100,000; synthesis may hold 150,000) | 132,115 after synthesis (121,867 without buffers and ties), 137,884 final | run 12 |
| utilisation of the L | 52 % planned, 50 to 54 % at the floorplan | 52.0 % of cells and macros from the netlist; 55.5 % final with taps | run 12, `scripts/l_utilisation.py` |
| shapes on M8, M9 and their vias | 0 | 0 | run 12, `scripts/gds_layers.py` |
| SLVT share | <= 32 % | 0.05 % (the ECO swapped 65 cells to SLVT and 13 to RVT) | run 12, `scripts/slvt_share.py` |
| triangle_cycles x lanes | <= 1,536 | 510 x 3 = 1,530 | testbench `workload`, `scripts/throughput.py` |
| root box after the last input beat | <= 44 cycles | 36 | `scripts/root_latency.py` |
| latency through an idle block | 39 + 6 N cycles, exactly | met for 16 triangles of levels 0 to 5 | testbench `latency` |
| scan chains shift | all 16 | all 16 (52 registers on `apb_clk`, 947 or 948 on `clk`) | run 12, `scripts/scan_shift.py` |
| control outputs known after reset (four-state) | all | all | run 12, `scripts/xcheck.py` |
| mutants caught | 85 % of 30, 70 % of 20 control | 28 of 30, 20 of 20; the other two proven equivalent under stated assumptions | run 12, `make mutant-proofs` |
| line and branch coverage | 90 % | 99.6 %, 97.7 % | run 12 |
| power at SS on the workload | reported | 64.5 mW, SRAMs 17.6 mW as estimated | run 12 |
| continuous integration | about 20 min | 1,372 s on a clean clone at four cores, beside a ten-thread flow run | dry run of `21af563` |

## Status

RTL of release 1.1 is frozen at commit `bdf12da`. The outline is fixed in
`flow/floorplan.py` and the floorplan step fails on a netlist that leaves the
50 to 54 % band.

Closed for 1.1: setup at SS at its cause (the skid buffer's count is copied
per 32-bit slice), hold at SRAM inputs (the ECO's hold step walks back from
SRAM data, address and enable pins too), the views step reruns on content,
the timing models carry no driving cell on the clock ports, and every
`scan_in` port drives its chain through a buffer (run 11 missed hold at two
scan inputs without one).

Open items:

- `cell_count` (own row in `signoff/pending`): 132,115 cells after synthesis (121,867
  without buffers and ties) against the planned 50,000 and the 1.1 aim of
  100,000; the locked ceiling is met.
- Margins that hold but are thin: hold +2.4 ps at FF and +2.6 ps at SS at
  the scan inputs, setup at SS +13.7 ps in the corner generator, drop 2.42 %
  of 3 %.
- The mutants check still lists two survivors, which `make mutant-proofs`
  proves equivalent under assumptions that are stated and not proven at the
  top level.
- Repair adds about 8,000 hold buffers on the scan links and the tree about
  1,150 dummy loads (run 10). Hold-delay cells and a tree without dummy
  loads were not tried.
- The views rerun whenever the GDS or SPEF is written again, since both hold
  the time they were written.
- The kit's technology LEF has its OVERLAP layer commented out, so the top
  level must enable it to read the L of the abstract.

## Building and testing

The project needs these tools, as installed on the machine: `signoff` (the
sign-off command, which is the project's sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`) and Python 3.

| command | does |
|---|---|
| `make test` | the continuous-integration test: model self-test, the lock, design, bench, coverage and mutant checks, the equivalence checks against release 1.0 and their self-test, the mutant proofs, the power-split and stage-key self-tests, the flow through global placement, the floorplan check and `signoff run --early` on the globally placed database |
| `make signoff` | every stage from a clean checkout to GDS, the hand-off views, `signoff run` and the project's own checks (`RECORD=1` writes `runs/signoff.csv`) |
| `make check-model` | the reference model's self-test |
| `make bench` | `signoff run ... --only lock,design,bench,coverage,mutants` |
| `make equiv`, `make equiv-selftest` | each unit changed after release 1.0 against its 1.0 copy in `tests/equiv/release`, and the same checks fed a wrong edit, which must fail |
| `make equiv-input-proof` | a bounded proof of the input unit against 1.0 (about 26 minutes) |
| `make mutant-proofs` | equivalence proofs of two mutants that the bench cannot catch (`tests/proofs`) |
| `make mutant-proofs-selftest` | the same proofs fed a mutant that is not equivalent and a proof cut short, which must both fail |
| `make synth`, `floorplan`, `global-place`, `place`, `cts`, `grt`, `route`, `finish` | the flow stages, into `build/flow`, each run again only when the content of its inputs changes |
| `make eco` | setup repair on the routed database, then hold repair judged one corner and mode at a time, into the `eco` variant |
| `make views` | GDS, LEF, netlists, SPEF, SDC and Liberty at SS, TT and FF in func and shift, and the output pin order, in `build/views`, then their checks (`make views-selftest` plants faults); each view reruns only when the content of its inputs changes |
| `make own-checks` | four-state reset check, throughput, root latency, scan shift, SLVT share, M8 and M9 shapes, utilisation of the L |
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
| `tb/`, `tests/` | the top-level testbench, its generated cases and their generator, unit testbenches, the equivalence checks against release 1.0 and the benches of the own checks |
| `model/` | the Python reference model and its self-test |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/`, `scripts/` | the flow configuration, hooks, floorplan generator, platform set-up, views and checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs, a record of each run that decided something and `signoff.csv` |
