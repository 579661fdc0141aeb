# micromesh_bounds

`micromesh_bounds` is the micro-mesh bounds generator of a GPU ray-tracing
acceleration-structure builder. It takes base-triangle records and 64-byte
displacement blocks on a 256-bit stream, rebuilds the displacement values,
reduces them to a minimum and maximum for every node of a four-way hierarchy,
and sends a conservative FP32 box for each node on a 256-bit stream to the box
compressor in its notch. It is one flat block with ten SRAMs on the ASAP7 PDK,
with the routing stack cut to M1 to M7, at 1.1 GHz.

![routed layout, run 09: routing layers M2 to M7](runs/img/route_run09_small.png)

Release 1.0 is signed off. Run 09 rebuilt every stage from a clean checkout
(layout from commit `3d9f59b`; the views step was fixed at `be1eed0` and
`make signoff` rerun, every flow stage skipped on its content key) and gave:

    SIGNOFF PASS micromesh_bounds: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

`signoff run signoff/micromesh_bounds.toml --release` on the same build, which
also compares the main figures with `runs/signoff.csv`, gave:

    SIGNOFF PASS micromesh_bounds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0 is the commit that records this result. No file that builds the
layout or the views changed after `be1eed0`.

## Targets

Figures are from run 09 unless another source is named (records in `runs/`).

| target | required | measured | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | run 09 |
| setup WNS, func, SS / TT / FF | >= 0 | +12.9 / +190.5 / +269.0 ps | run 09 |
| hold WNS, func, SS / TT / FF | >= 0 | +20.8 / +14.9 / +0.5 ps (FF at an SRAM input, estimate) | run 09 |
| setup WNS, shift, SS / TT / FF | >= 0 | +7,443 / +7,601 / +7,685 ps; hold as func | run 09 |
| port registers from the mean clock arrival | <= 45.5 ps | 32.8 ps (SS) | run 09 |
| register clock-pin slew at TT | <= 60 ps | 17.8 ps | run 09 |
| clock latency and skew at SS | reported | 345 ps mean, 61.4 ps skew | run 09 |
| static IR drop per rail, ideal feed points | <= 3 % | VDD 2.46 %, VSS 2.38 % (SRAM powers estimated) | run 09 |
| router markers, DRC beyond stock rules | 0 | 0, 0 | run 09 |
| routing overflow | 0 | 0 at global routing | run 09 |
| slew, capacitance, port buffers | within limits | pass (worst slew 276 ps of 320) | run 09 |
| die area | <= 70,500 um2 | 70,418 um2 (334.368 x 210.600 um, fixed outline) | run 09 |
| cells | about 50,000 (ceiling 100,000; synthesis may hold 150,000) | 137,268 after synthesis, 140,995 final | run 09 |
| utilisation of the L | 52 % planned, 50 to 54 % at the floorplan | 51.8 % of cells and macros from the netlist; 54.9 % final with taps | run 09, `scripts/l_utilisation.py` |
| shapes on M8, M9 and their vias | 0 | 0 | run 09, `scripts/gds_layers.py` |
| SLVT share | <= 32 % | 0 % (the ECO swapped 2 cells to RVT and none to SLVT) | run 09, `scripts/slvt_share.py` |
| triangle_cycles x lanes | <= 1,536 | 510 x 3 = 1,530 | testbench `workload`, `scripts/throughput.py` |
| root box after the last input beat | <= 44 cycles | 36 | `scripts/root_latency.py` |
| latency through an idle block | 39 + 6 N cycles, exactly | met for 16 triangles of levels 0 to 5 | testbench `latency` |
| scan chains shift | all 16 | all 16 (52 registers on `apb_clk`, 986 or 987 on `clk`) | run 09, `scripts/scan_shift.py` |
| control outputs known after reset (four-state) | all | all | run 09, `scripts/xcheck.py` |
| mutants caught | 85 % of 30, 70 % of 20 control | 28 of 30, 20 of 20; the other two proven equivalent under stated assumptions | run 09, `make mutant-proofs` |
| line and branch coverage | 90 % | 99.6 %, 97.8 % | run 09 |
| power at SS on the workload | reported | 65.7 mW, SRAMs 17.6 mW as estimated | run 09 |
| continuous integration | about 20 min | 1,190 s on a clean clone at four cores | dry run of `fd32555` |

## Status

RTL is frozen at commit `d59a08d`. The outline is fixed at the run 06 values
and the floorplan step fails on a netlist that leaves the 50 to 54 % band.

Closed in runs 08 and 09: the router marker at the record-queue SRAM (the
stacked SRAMs abutted, putting a pin 48 nm from the other macro's wide M4
obstruction), drop (feed points on a 43.2 um square array), hold at FF (an
RVT hold step in the ECO), and clock slew at one far register (a buffer at
every register clock pin more than 40 um from its driver). The hand-off views
(`make views`) give an L-shaped abstract with the notch open, self-contained
SDC per mode, func and shift models at SS, TT and FF, netlists for timing and
for LVS, SPEF, GDS and the output pin order; `doc/integration.rst` describes
them.

Open items:

- `cell_count` (own row in `signoff/pending`): 137,268 cells against the
  planned 50,000. The corner generator and the three lanes are about three
  quarters of it. The locked ceiling is met.
- Margins that hold but are thin: hold at FF +0.5 ps at an SRAM data input
  (typical-only SRAM view, and the ECO's hold step covers register inputs
  only), setup at SS +12.9 ps, drop 2.46 % of 3 %.
- The mutants check still lists two survivors, which `make mutant-proofs`
  proves equivalent under assumptions that are stated and not proven at the
  top level.
- The views step still decides by file dates, not by content.
- The kit's technology LEF has its OVERLAP layer commented out, so the top
  level must enable it to read the L of the abstract.

## Building and testing

The project needs these tools, as installed on the machine: `signoff` (the
sign-off command, which is the project's sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`) and Python 3.

| command | does |
|---|---|
| `make test` | the continuous-integration test: model self-test, the lock, design, bench, coverage and mutant checks, the mutant proofs, the flow through global placement, the floorplan check and `signoff run --early` on the globally placed database |
| `make signoff` | every stage from a clean checkout to GDS, the hand-off views, `signoff run` and the project's own checks (`RECORD=1` writes `runs/signoff.csv`) |
| `make check-model` | the reference model's self-test |
| `make bench` | `signoff run ... --only lock,design,bench,coverage,mutants` |
| `make mutant-proofs` | equivalence proofs of two mutants that the bench cannot catch (`tests/proofs`) |
| `make mutant-proofs-selftest` | the same proofs fed a mutant that is not equivalent and a proof cut short, which must both fail |
| `make synth`, `floorplan`, `global-place`, `place`, `cts`, `grt`, `route`, `finish` | the flow stages, into `build/flow`, each run again only when the content of its inputs changes |
| `make eco` | repair on the routed database, into the `eco` variant |
| `make views` | GDS, LEF, netlists, SPEF, SDC and Liberty at SS, TT and FF in func and shift, and the output pin order, in `build/views`, then their checks (`make views-selftest` plants faults) |
| `make own-checks` | four-state reset check, throughput, root latency, scan shift, SLVT share, M8 and M9 shapes, utilisation of the L |
| `make own-checks-selftest` | the same scripts fed with faults that each must catch |
| `make floorplan-check` | the globally placed design held to the floorplan, supply and scan targets |
| `make floorplan-selftest` | the floorplan step's checks fed an abutted SRAM stack, an off-grid SRAM and a larger netlist |

`build/` is not committed. Every result rebuilds from the committed files.

## Contents

| folder | holds |
|---|---|
| `doc/` | the specification, interface, arithmetic, microarchitecture, floorplan, verification, design review and integration notes |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` the SRAM models |
| `tb/`, `tests/` | the top-level testbench, its generated cases and their generator, unit testbenches and the benches of the own checks |
| `model/` | the Python reference model and its self-test |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/`, `scripts/` | the flow configuration, hooks, floorplan generator, platform set-up, views and checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs, a record of each run that decided something and `signoff.csv` |
