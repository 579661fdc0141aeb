==========================
Run 12: sign-off and 1.1
==========================

Run 12 is the release run of release 1.1. The clone of run 11 was moved to
commit ``2d03daf``, which buffers every ``scan_in`` port, and
``make signoff RECORD=1`` was run again at ``FLOW_CORES=10``. Synthesis,
floorplan and global placement were skipped on their content keys, and every
stage from placement on ran again::

   stage synth: unchanged, key 99e0cf2d3e05, skipped
   stage floorplan: unchanged, key 72a499c4a7df, skipped
   stage global-place: unchanged, key eb64e62312ef, skipped
   stage place: runs, changed flow/scan_stitch.tcl

Detailed routing ended with no violation, and the sign-off command gave::

   SIGNOFF PASS micromesh_bounds: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` wrote ``runs/signoff.csv`` again. Its figures replace those of
release 1.0 (run 09), since the netlist, the outline and the ECO all changed:
17 figures are recorded, and ten of them moved (cells, cell, core and die
area, power, slack, wire length, endpoints).

.. image:: img/route_run12.png

Scan inputs
===========

Each ``scan_in`` now enters through ``scan_in_buffer_N``, and the port
buffer check passes (``0 ports meet logic with no buffer or pad between``).
The ECO's hold step slowed three of these buffers to RVT. The scan inputs
still hold the thinnest hold margins, now positive at every corner::

   SS: +2.6 ps  scan_in[5] to front/decoder/guess[4]$_DFF_P_/SI
   TT: +6.6 ps  scan_in[7] to front/decoder/beat_delay[0][511]$_DFF_P_/SI
   FF: +2.4 ps  scan_in[9] to front/decoder/values[297]$_DFF_P_/SI

Release 1.0 held +0.5 ps at FF at an SRAM input. The SRAM inputs are now
covered by the ECO's hold step, which swapped seven cells before SRAM data
and address pins. The worst setup path at SS moved from the skid buffer
(release 1.0) to the corner generator's operand select
(``current_depth[0]`` to ``first_low[0][76]``, +13.7 ps).

Before and after
================

.. list-table::
   :header-rows: 1

   * - figure
     - run 09 (1.0)
     - run 11
     - run 12 (1.1)
   * - verdict
     - PASS
     - FAIL (slack, electrical)
     - PASS
   * - setup WNS func SS / TT / FF (ps)
     - +12.9 / +190.5 / +269.0
     - +16.9 / +193.1 / +259.9
     - +13.7 / +191.1 / +254.2
   * - hold WNS func SS / TT / FF (ps)
     - +20.8 / +14.9 / +0.5
     - -5.6 / -1.4 / -3.0
     - +2.6 / +6.6 / +2.4
   * - setup WNS shift SS / TT / FF (ps)
     - +7,443 / +7,601 / +7,685
     - +7,461 / +7,604 / +7,671
     - +7,457 / +7,602 / +7,665
   * - static drop VDD / VSS
     - 2.46% / 2.38%
     - 2.42% / 2.39%
     - 2.42% / 2.39%
   * - port registers from the mean, SS (ps, limit 45.5)
     - 32.8
     - 15.4
     - 15.5
   * - worst register clock-pin slew at TT (ps, limit 60)
     - 17.8
     - 20.0
     - 19.9
   * - clock latency at SS, skew (ps)
     - 345, 61.4
     - 345, 45.7
     - 346, 43.8
   * - cells placed, standard-cell area
     - 140,995, 18,092 um2
     - 137,887, 17,744 um2
     - 137,884, 17,744 um2
   * - power at SS, workload (SRAMs as estimated)
     - 65.7 mW (17.6)
     - 64.5 mW (17.6)
     - 64.5 mW (17.6)
   * - wire, vias
     - 778,901 um, 1,434,214
     - 790,778 um, 1,430,134
     - 790,713 um, 1,430,271
   * - die
     - 334.368 x 210.600 um
     - 330.912 x 208.440 um
     - 330.912 x 208.440 um

Global routing had no overflow. DRC: no marker beyond the 54,826 in rules
that stock blocks also break. LVS, equivalence with synthesis and the RTL,
gate-level simulation, crossings, coverage (lines 99.6%, branches 97.7%),
mutants (28 of 30, 20 of 20) and the size check (121,867 cells, buffers and
ties aside) pass. The worst drop lies at the arithmetic clock's buffers in the
middle of the L:

.. image:: img/drop_vdd_run12.png

Views and own checks
====================

The views were written and checked inside ``make signoff``. Models, SDC and
layout views ran again on their keys, and the technology LEF and the model
SDC copies were skipped as unchanged. Sizes: GDS 217.1 MB, LEF 142 kB,
netlists 37.0 and 53.6 MB, SPEF 230.0 MB, func models 488, 487 and 487 kB,
shift models 492, 491 and 491 kB, SDC 309 kB and 1.54 MB, pin order 9 kB.
The scan chains hold 52 registers on ``apb_clk`` and 947 or 948 on ``clk``.

``make signoff`` ended with status 0 (106 min for this pass)::

   XCHECK PASS
   throughput: PASS, triangle_cycles x lanes = 1530.0, limit 1536 (256 cycles at 6 lanes, 512.0 cycles at 3)
   ROOT LATENCY PASS: worst 36 cycles, limit 44
   SCAN SHIFT PASS
   slvt_share: PASS, SLVT 0.05% of 137,884 cells, limit 32%
   gds_layers: PASS, 0 shapes on GDS layers 80 (M8), 90 (M9), 75 (V7), 85 (V8), 95 (V9), every datatype, every cell
   l_utilisation: PASS, 55.45% of the L, limit 70%

Stage times at ten threads: placement 4:00, clock tree 6:47, global routing
with repair 11:14, detailed routing 40:12, finishing 3:19, ECO 6:05 (65 cells
to SLVT for setup, 13 to RVT for hold), sign-off about 30 min.

Still thin
==========

- Hold at the scan inputs is +2.4 ps at FF and +2.6 ps at SS. The flow sees
  both corners in one session and the ECO's hold step stops at its 10 ps
  margin in that session, while sign-off reads one corner at a time.
- Setup at SS is +13.7 ps, in the corner generator's operand select.
- Drop is 2.42% of 3% on VDD from ideal feed points.

Release check
=============

``signoff run signoff/micromesh_bounds.toml --release`` ran on the same build
and compared the figures with the ``runs/signoff.csv`` just written::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS micromesh_bounds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A clean-clone run of ``.ci/run`` on commit ``21af563`` passed in 1,372 s with
``FLOW_CORES=4`` on four cores, beside the ten-thread run 11.
