# micromesh_bounds

`micromesh_bounds` is the micro-mesh bounds generator of a GPU ray-tracing
acceleration-structure builder. It takes base-triangle records and 64-byte
displacement blocks on a 256-bit stream, rebuilds the displacement values,
reduces them to a minimum and maximum for every node of a four-way hierarchy,
and sends a conservative FP32 box for each node on a 256-bit stream to the box
compressor in its notch. It is one flat block with ten SRAMs on the ASAP7 PDK,
with the routing stack cut to M1 to M7, at 1.1 GHz.

![routed layout, run 06: routing layers M2 to M7](runs/img/route_run06.png)

The design is not signed off. The last full sign-off run (run 06) gave SIGNOFF
OPEN: 27 checks pass, and `routing` holds one router marker at an SRAM pin,
which is listed in `signoff/pending`.

## Targets

Figures name the run that made them (records in `runs/`).

| target | required | measured | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: `routing` open (one M4 spacing marker), 27 checks pass | run 06 |
| setup WNS, func, SS / TT / FF | >= 0 | +18.7 / +188.9 / +239.7 ps | run 06 |
| hold WNS, func, SS / TT / FF | >= 0 | +9.6 / +10.3 / +5.5 ps | run 06 |
| setup WNS, shift, SS / TT / FF | >= 0 | +7,458 / +7,608 / +7,680 ps; hold as func | run 06 |
| port registers from the mean clock arrival | <= 45.5 ps | 41.9 ps (SS) | run 06 |
| clock latency and skew at SS | reported | 347 ps mean, 61.5 ps skew | run 06 |
| static IR drop per rail | <= 3 % | VDD 2.95 %, VSS 2.91 % | run 06 |
| router markers, DRC beyond stock rules | 0 | 1, 0 | run 06 |
| routing overflow | 0 | 0 at global routing | run 06 |
| slew, capacitance, port buffers | within limits | pass (worst FF slew 290 ps of 320) | run 06 |
| cells | about 50,000 (ceiling 100,000; synthesis may hold 150,000) | 137,268 after synthesis, 140,555 final | run 06 |
| utilisation of the L | 52 % planned | 52.9 % placed, 54.8 % final (taps included) | run 06, `scripts/l_utilisation.py` |
| shapes on M8, M9 and their vias | 0 | 0 | run 06, `scripts/gds_layers.py` |
| SLVT share | <= 32 % | 0.01 % (16 cells from the ECO) | run 06, `scripts/slvt_share.py` |
| triangle_cycles x lanes | <= 1,536 | 510 x 3 = 1,530 | testbench `workload`, `scripts/throughput.py` |
| root box after the last input beat | <= 44 cycles | 36 | `scripts/root_latency.py` |
| scan chains shift | all 16 | all 16 (52 registers on `apb_clk`, 986 or 987 on `clk`) | run 06, `scripts/scan_shift.py` |
| control outputs known after reset (four-state) | all | all | `scripts/xcheck.py` |
| mutants caught | 85 % of 30, 70 % of 20 control | 27 of 30, 20 of 20 | run 06 |
| line and branch coverage | 90 % | passes | run 06 |
| power at SS on the workload | reported | 65.6 mW, SRAMs 17.6 mW as estimated | run 06 |

Die 334.368 x 210.600 um (70,418 um2), core 330.048 x 206.280 um (68,082 um2),
run 06.

## Status

RTL is frozen at commit `d59a08d`. Later RTL changes need a reason from a
report, a review or a failing test.

Run 05 took the frozen RTL through every stage and through `signoff run` in
func and shift at SS, TT and FF, and missed on drop, setup, FF slew, scan
output buffers and one router marker. Run 06 rebuilt it with the fixes (M7
pitch halved, scan outputs buffered, repair 20 % inside the slew limit) and the
ECO stage (16 cells swapped to SLVT). All of run 05's misses are closed but the
router marker, which sits at the same SRAM pin in both runs. The hand-off views
(`make views`) are written from the run 06 layout; the design is not signed
off, so they are views of an unsigned layout.

Open items beyond the sign-off checks:

- The block is 137,268 cells against the planned 50,000. The corner generator
  and the three lanes are about three quarters of it.
- The LEF abstract blocks the notch on every layer and has the full rectangle
  as its size, so the box compressor cannot yet be placed in the notch against
  it at the top level.
- Continuous integration takes about 21 minutes on six cores (1,283 s and
  1,305 s, run 07), over the 20-minute aim. Synthesis (one thread) and global
  placement bound it.
- The margins that hold are thin: hold at FF +5.5 ps, port registers 41.9 of
  45.5 ps, drop 2.95 % of 3 %.

## Building and testing

The tools are the machine's own: `signoff` (the sign-off command, which is the
project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3.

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
| `make views` | GDS, LEF, netlist, SPEF, SDC and Liberty at SS, TT and FF in `build/views` |
| `make own-checks` | four-state reset check, throughput, root latency, scan shift, SLVT share, M8 and M9 shapes, utilisation of the L |
| `make own-checks-selftest` | the same scripts fed with faults that each must catch |
| `make floorplan-check` | the globally placed design held to the floorplan, supply and scan targets |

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
