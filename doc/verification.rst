============
Verification
============

The reference model, the top-level testbench and the sign-off command's
function checks verify the design. The model follows the specification bit for
bit, and every expected output of the testbench comes from it.

Reference model
===============

``model/micromesh_model.py`` computes every box in exact rational arithmetic
followed by the roundings of the arithmetic specification, and models the input
framing, malformed-input rules and output order of a whole stream. Its own test
(``python3 model/test_model.py``) holds every box to the exact prism-shell box:
the box must contain it and exceed it by no more than the accuracy bound. The
cases include the adversarial ones of the design review (scale ``2^-30`` with
bias 1.0, midpoints of adjacent floats, negative scale, a negative bias with
inexact midpoint directions), overflow to infinity, results near ``2^-126``,
subnormal FP16 directions, 4,000 random nodes and 40 random streams.

The model also gives the effect of an ``ERRORS`` clear taken at a point in the
beat stream, and the exchanges that the APB registers send to the core, in
which only a ``MODE`` write changes ``MODE`` and only an ``ERRORS`` write
carries clear bits.

Testbench
=========

``tb/micromesh_bounds_tb.sv`` reads the cases in ``tests/cases``, which
``tests/gen_cases.py`` writes through the model with fixed seeds. The bench and
cases stay as locked, and the runs and cases added since release 1.2 are the
patch ``tests/bench.patch``, which ``make bench-sources`` applies to copies in
``build/bench/src`` (marked below). The sign-off command takes at most 12
runs, so the added cases of release 1.4 run inside ``directed`` and
``malformed``. It drives
both streams and an APB master, compares every output beat in order, checks that
an output beat is held while ``out_ready`` is low, that no transfer takes place
while the port's domain is in reset, and that ``in_ready``, ``out_valid`` and
``apb_pready`` fall as soon as their reset is asserted. A watchdog ends a run
that makes no progress.

.. list-table::
   :header-rows: 1

   * - run
     - content
   * - ``workload``
     - 34 level-5 triangles with ``in_valid`` and ``out_ready`` high; prints
       ``FIGURE lanes`` (read from ``CAPABILITY``) and ``FIGURE
       triangle_cycles``, the mean spacing of accepted first record beats over
       triangles 4 to 33
   * - ``mixed`` (two seeds)
     - levels 0 to 5 with the repeating levels 5, 3, 3, and stall patterns on
       both streams
   * - ``directed``
     - level-3 triangles straight after reset and back to back, levels 0 to 2
       plain and predicted with padding 0 and 2047, and the arithmetic cases;
       patched: the case ``d_offset``, eight level-0 triangles with heights of
       1, zero positions, unit directions and a bias of opposite sign a few
       binades below the scale, against the model, and the first triangle's
       box on every axis checked as 0x3E509151 to 0x3E509152, the two floats
       either side of its exact offset
   * - ``latency``
     - 16 triangles of levels 0 to 5 at ``MODE.DEPTH`` 3 to 0, each offered
       back to back once every earlier group has been sent, with ``out_ready``
       high; the first beat of each group must be taken exactly at the latency
       given in the specification (Rate and latency) and the other beats on
       consecutive cycles, and the run fails unless ``CAPABILITY`` shows three
       lanes
   * - ``backpressure``
     - 300 level-0 triangles with ``out_ready`` low for 2,000 cycles
       (``STATUS.OUTSTANDING`` must reach 64), then a level-5 group followed by
       level-0 triangles
   * - ``malformed``
     - every fault class of the specification, records sent ahead of their
       blocks, stray beats; ``ERRORS`` and ``TRIANGLES`` checked; patched: the
       case ``m_after_drop``, a first record beat, a block beat in place of the
       second, then a level-4 and a level-3 triangle back to back, which must
       give one malformed beat with level field 0, the two groups as triangles
       1 and 2, and ``ERRORS`` 0x0001_0001
   * - ``modes``
     - the register map, ``MODE.DEPTH`` changes with triangles in flight,
       ``MODE.HOLD`` with ``STATUS`` polling
   * - ``resets`` (two seeds)
     - each reset alone in traffic at its minimum length and longer, accesses in
       the first cycle after each reset, both resets together in either order,
       resets at random phases with the clock running and stopped, a core reset
       during status reads; patched: with ``test_mode`` high, a core reset in
       traffic, a ``rst_n`` pulse between two ``clk`` edges that must drop
       ``in_ready`` and ``out_valid`` at once and leave the waiting output beat
       and the rest of the case as they were, an ``apb_rst_n`` pulse between
       two ``apb_clk`` edges that must leave ``MODE`` as written, and an APB
       reset
   * - ``reset_sweep``
     - ``rst_n`` asserted at each of 48 ``clk`` cycles of a ``MODE`` write and
       across a ``STATUS`` read; the write must end with an error or complete,
       and both outcomes must occur
   * - ``errors`` (patched)
     - ``ERRORS`` writes of any data with ``MODE`` read back and full level-5
       groups sent after them, clears of no count and of one count, other
       exchanges without a clear, the case ``e_clear`` with clears between
       triangles, clears during stray beats and short malformed triangles (a
       record beat and a block beat with ``in_last``), ``ERRORS`` writes during
       and across a core reset, and both counts saturated by 65,540 short
       triangles and cleared one at a time; a count cleared in traffic must lie
       between the faults taken after the response and those taken after the
       setup phase

Unit testbenches
================

``tests/unit`` holds testbenches for the front end, the arithmetic and the
output and APB logic, each with its own vectors. They are run by hand during
design work and are not part of continuous integration.

``tests/unit/errors_clear_tb.sv`` covers the
one rule of the ``ERRORS`` clear that the ports cannot show: a count that lands
at the clearing edge is cleared, and a fault of the beat taken at that edge
counts after the clear. It drives ``input_unit`` alone with the clear inputs
lined up against the registered step, checks 12 cases edge by edge, and is run
with six faulty copies of the unit (clear one cycle late, the landing step
kept, a saturated count kept, a clear of both counts, an unregistered step, a
wrapping count), each of which must fail. ``make unit-clear`` runs both in
continuous integration.

``tests/unit/node_arithmetic_vectors.py`` has a directed group of 64 offsets
with heights of 1 and a bias of opposite sign 1 to 40 binades below the scale,
the eight pairs of ``d_offset`` among them. ``tests/unit/back_end.sh`` runs the
APB handshake bench ``apb_cdc_tb.sv`` on ten seeds. Seeds 19 and 35, with
``clk`` slower than 13 ns, fail: an ``apb_rst_n`` that cuts a resend of
``MODE`` leaves the core's late acknowledge to finish the next exchange, and an
``ERRORS`` write then clears twice. At the 909 ps clock the acknowledge settles
while the APB registers are still in reset.

Sign-off checks
===============

``signoff run signoff/micromesh_bounds.toml --only lock,design,bench,coverage,mutants``
runs in continuous integration. Gate-level simulation and the layout and timing
checks run in the full sign-off.

Mutant proofs
=============

The sign-off command's draw leaves two mutants that no testbench can catch at
the ports. Each is proven equivalent to the original unit instead.
``make mutant-proofs`` runs ``tests/proofs/prove.py``, which copies the unit with
the one mutated line into ``build/proofs`` and has Yosys prove that the copy
and the original agree in every cycle from an all-zero start
(``sat -tempinduct -prove-asserts -set-assumes -set-init-zero -verify -maxsteps 12``).
A proof that is not closed within 12 steps fails.

.. list-table::
   :header-rows: 1

   * - mutant
     - result
     - assumption
   * - record queue, bit 5 of ``allocate_pointer - release_pointer`` stuck at 0
       in ``full``
     - outputs, the pins of both SRAMs and the bound of 64 outstanding entries
       agree, induction length 1
     - an entry is released only while one is allocated, which the output
       unit gives by releasing one entry for each group sent; this is not
       proven at the top level
   * - offset unit, ``tag[LATENCY-1]`` valid bit stuck at 1 in the Omax write
       enable
     - outputs and both banks agree, with the mutated unit fed the original's
       inputs inside ``node_arithmetic`` (``LANES = 3``), induction length 7
     - the core reset lasts at least two cycles, as the reset synchroniser
       gives it with ``test_mode`` low; with a one-cycle reset the mutant does
       write a bank

The offset-unit proof runs on an ungated clock, which matches the block
because every clock gate is open during reset. ``make mutant-proofs-selftest``
feeds the proofs a change that is not equivalent for each unit and a real
mutant with too few steps, and all three must fail. The sign-off command does
not read these proofs, so its mutants check still lists both as survivors.

The third survivor of the earlier draws, the arithmetic clock gate with its
clock inverted, moves every output beat one cycle early and changes no value.
The ``latency`` run now catches it.

Equivalence with release 1.0
============================

Release 1.1 made the corner generator, the lanes' rounding adders and the
input unit smaller without a change at their ports. ``make equiv`` compares
each such unit whose function has not changed since with its release 1.0
source, which is kept in ``tests/equiv/release`` (copied from commit
``c47e151`` by ``make equiv-copies``) and renamed when it is read. The input
unit (framing after a dropped beat, and the ``ERRORS`` clears) and the offset
multiply-add (one more bit below the product) changed function in release 1.4,
so they are no longer compared with release 1.0. Their comparisons,
``tests/equiv/input.py`` and the ``offset_multiply_add`` entry of
``tests/equiv/lanes.py``, run at commit ``5314565``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Method
     - Depth
   * - ``rounding_adder`` (offset unit widths), ``lane_multiply_add`` (both
       roundings), ``expansion_lane``
     - Yosys SAT proof that every output agrees (``tests/equiv/lanes.py``)
     - pipeline depth plus two cycles, from any start state
   * - ``midpoint_adder``, each rounding built alone and both together
     - Yosys miter, ``sat -verify -prove-asserts -set-init-zero -seq 4``
       (``tests/equiv/corners.py``)
     - 4 cycles, two more than the pipeline
   * - ``direction_sum``
     - Yosys ``equiv_make``, ``equiv_simple`` and ``equiv_induct``
     - induction
   * - ``corner_generator``
     - Verilator co-simulation with random slot loads and jobs, every port on
       every cycle
     - 200,000 cycles at ``BEAT_CYCLES = 2``

The lanes' units are pipelines without feedback, so an output depends only on
the inputs of the last few cycles, and a proof over the cycles after the
pipeline depth holds for every cycle of every run. The corner generator holds
state, so its co-simulation starts both copies from all-zero registers, since
registers without reset would otherwise differ before their first write.
``make equiv-selftest`` applies a known wrong edit to a copy of each
unit, and every check must then fail.

Project checks
==============

The sign-off command leaves a few targets to the project. ``make own-checks``
runs these scripts on the final layout, and ``make own-checks-selftest`` feeds
each one faults that it must catch.

.. list-table::
   :header-rows: 1

   * - script
     - checks
     - self-test faults
   * - ``scripts/reset_paths.py``
     - every flip-flop set or cleared asynchronously (the first two stages of
       each reset synchroniser) reaches only synchroniser stages and output
       ports, through any logic, in the synthesised netlist (continuous
       integration) and the final one, so that every register reads a reset
       at clock edges
     - each pair of retiming stages taken out, so that the raw flags reach the
       registers; each stage's input is traced back through buffers, hold
       buffers and inverters, which the final netlist has between the stages
   * - ``scripts/xcheck.py``
     - four-state Icarus simulation of the RTL as Yosys elaborates it (Icarus 13
       does not accept unpacked array parameters), with unknown inputs, both
       resets at their minimum lengths and eight level-3 triangles; ``in_ready``,
       ``out_valid``, ``out_last``, ``apb_pready``, ``apb_pslverr`` and
       ``scan_out`` must be known on every edge from four cycles after release,
       ``apb_prdata`` with ``apb_pready`` and ``out_data`` with ``out_valid``;
       ``in_ready`` and ``out_valid`` must be low through a core reset
     - the reset of one APB and one output-unit control register removed
   * - ``scripts/root_latency.py``
     - ``tests/latency/root_latency_tb.sv`` sends 72 isolated triangles of
       levels 0 to 5, plain and predicted, dense and with gaps, and counts
       ``clk`` cycles from the last block beat accepted to the base-triangle
       table write (a hierarchical reference, so it is not part of the
       top-level testbench); every count must be at most 44
     - a limit one below the measured worst, a missing stream, box writes
       delayed by extra register stages, a root write dropped
   * - ``scripts/scan_shift.py``
     - shift simulation of the final netlist through each of the 16 chains, and
       the ``clk`` chains within one register of each other; a chain that is
       open, looped or on the wrong clock stops the check before simulation,
       and a balance miss alone fails it after every chain has been shifted
     - chains cut or crossed, a stage bypassed, a falling-edge stage, a gate's
       enable tied low, one register moved between chains (shifted, fails on
       balance) and an open scan input (not shifted), each in a copy of the
       netlist
   * - ``scripts/slvt_share.py``
     - SLVT cells at most 32 % of the standard cells of the final netlist (fill,
       tap, decap and macros not counted)
     - 40 % of the masters renamed to SLVT, an unreadable statement
   * - ``scripts/gds_layers.py``
     - no shape on M8, M9, V7, V8 or V9 in any cell of the final GDS, by the
       PDK's layer map
     - one M8 rectangle and one V7 cut added, a missing file
   * - ``scripts/l_utilisation.py``
     - cell, tap and macro area over the area of the L at most 70 %; the notch
       is found from the rows and must match the core polygon
     - seven extra macros, a row in the notch
   * - ``scripts/throughput.py``
     - the workload run's ``triangle_cycles`` times ``lanes`` at most 1536, one
       level-5 triangle every 256 cycles at six lanes
     - a figure above the rate, a log without the figures

The block is flat, so there is no hierarchy to time flat and no flat-timing
script.

Flow and view checks
====================

These checks run inside the flow and the views step and stop them on a
failure.

.. list-table::
   :header-rows: 1

   * - script
     - checks
     - self-test faults
   * - ``flow/floorplan.py``
     - the netlist fills the fixed L at 49% to 54%; every SRAM signal pin is
       on the M4 tracks and at least 72 nm from every other macro
     - (``flow/floorplan_selftest.py``) a netlist a fifth larger and a tenth
       smaller, the record queues abutted, a table SRAM moved half a track
   * - ``scripts/check_floorplan.py``
     - the globally placed design against the floorplan and scan targets
       (continuous integration) and the placed design (full flow)
     - ``make floorplan-check-selftest``
   * - ``scripts/check_views.py``
     - the hand-off views: the L-shaped abstract with nothing in the notch,
       pins on their edges, feed points on their straps, models per corner in
       order and with every arc, self-contained SDC read by OpenSTA without a
       warning or unconstrained endpoint, the LVS netlist and the output pin
       order
     - 27 planted faults (``make views-selftest``)
