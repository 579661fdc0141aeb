==========================
Run 09: sign-off and 1.0
==========================

Run 09 is the release run. It started from a fresh clone of commit
``3d9f59b`` with an empty ``build/`` and ran ``make signoff RECORD=1`` at
``FLOW_CORES=10``. Every flow stage ran from synthesis to the ECO, and the
views step then stopped on two SIMPLE RVT FF libraries in the platform copy
(``expected one SIMPLE RVT FF library ... found 2``), since the ECO had put
RVT cells into the netlist for the first time. The clone was moved to commit
``be1eed0``, which reads the platform's own library versions, and
``make signoff RECORD=1`` was run again. Every flow stage was then skipped on
its content key, which is the rerun rule of run 07 working on a full flow::

   stage synth: unchanged, key ae300348688a, skipped
   ...
   stage route: unchanged, key 972dce009a4c, skipped
   stage finish: unchanged, key 9bf60aafba55, skipped
   stage eco: unchanged, key 18d730db2bcd, skipped

The views were written and checked, and the sign-off command gave::

   SIGNOFF PASS micromesh_bounds: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable because ``--record`` wrote ``runs/signoff.csv``
in this run. Runs without it compare against that file, as run 08 did (19 of
19 figures within 2%).

.. image:: img/route_run09.png

What changed from run 08
========================

The clock-tree hook buffered the one register clock pin far from its driver::

   cts: front/scheduler/group_valid$_SDFFE_PP0P_ is 98.2 um from clkbuf_4_11_0_clk_regs, buffered by clkbuf_far_0

The worst register clock-pin slew at TT fell from 72.3 ps to 17.8 ps. The ECO
found setup above its 5 ps margin (+6.7 ps in its own view) and swapped no
cell to SLVT. Its hold step swapped two LVT cells to RVT::

   eco: hold round 0, 2 register inputs under the margin, 2 cells swapped to RVT
   eco: hold round 1, 0 register inputs under the margin, none left to slow

Hold at FF is now led by an SRAM data input, which the ECO's hold step does
not look at (it walks back from register inputs only). The margin there is
+0.5 ps at sign-off, against +0.86 ps in an FF-only OpenSTA session on the
same database.

Before and after
================

.. list-table::
   :header-rows: 1

   * - figure
     - run 06
     - run 08
     - run 09
   * - verdict
     - OPEN (routing)
     - FAIL (slack, clocks)
     - PASS
   * - router markers
     - 1
     - 0
     - 0
   * - setup WNS func SS / TT / FF (ps)
     - +18.7 / +188.9 / +239.7
     - +15.7 / +194.3 / +278.7
     - +12.9 / +190.5 / +269.0
   * - hold WNS func SS / TT / FF (ps)
     - +9.6 / +10.3 / +5.5
     - +9.1 / +6.8 / -0.3
     - +20.8 / +14.9 / +0.5
   * - setup WNS shift SS / TT / FF (ps)
     - +7,458 / +7,608 / +7,680
     - +7,448 / +7,605 / +7,690
     - +7,443 / +7,601 / +7,685
   * - hold WNS shift (ps)
     - as func
     - as func
     - as func
   * - static drop VDD / VSS
     - 2.95% / 2.91%
     - 2.46% / 2.38%
     - 2.46% / 2.38%
   * - worst register clock-pin slew at TT (ps, limit 60)
     - 34.8
     - 72.3
     - 17.8
   * - port registers from the mean, SS (ps, limit 45.5)
     - 41.9
     - 32.0
     - 32.8
   * - clock latency, mean at SS, and skew (ps)
     - 347, 61.5
     - 345, 66.8
     - 345, 61.4
   * - cells placed, standard-cell area
     - 140,555, 18,059 um2
     - 140,983, 18,091 um2
     - 140,995, 18,092 um2
   * - cells swapped by the ECO
     - 16 SLVT
     - 24 SLVT
     - 2 RVT
   * - power at SS, workload (SRAMs as estimated)
     - 65.6 mW
     - 65.7 mW
     - 65.7 mW (17.6)
   * - wire, vias
     - 775,733 um, 1,429,548
     - 778,723 um, 1,433,562
     - 778,901 um, 1,434,214

Die 334.368 x 210.600 um (70,418 um2, goal 70,500), core 330.048 x 206.280 um,
both fixed. Global routing had no overflow and detailed routing ended with no
violation. DRC: no marker beyond the 57,472 in 16 rules that stock blocks
also break (150 of 748 windows). LVS, equivalence with synthesis and the RTL,
gate-level simulation, crossings, coverage (lines 99.6%, branches 97.8%) and
mutants (28 of 30, 20 of 20) pass. The drop map is unchanged from run 08,
since the ECO changed two cells:

.. image:: img/drop_vdd_run09.png

Views
=====

``make views`` (inside ``make signoff``) wrote these from the final layout,
and ``scripts/check_views.py`` passed on them.

.. list-table::
   :header-rows: 1

   * - file
     - size
   * - ``micromesh_bounds.gds``
     - 218.2 MB
   * - ``micromesh_bounds.lef``
     - 142 kB
   * - ``micromesh_bounds.v``, ``_lvs.v``
     - 37.7 MB, 54.6 MB
   * - ``micromesh_bounds.spef``
     - 229.8 MB
   * - ``micromesh_bounds_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - 488, 487, 487 kB
   * - ``micromesh_bounds_shift_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - 492, 491, 491 kB
   * - ``micromesh_bounds_func.sdc``, ``_shift.sdc``
     - 272 kB, 1.58 MB
   * - ``micromesh_bounds_out_pins.csv``
     - 9 kB

The LVS netlist holds 333,693 instances, as the layout does (6,163 taps,
80,756 fill and 105,769 decap cells among them).

Own checks
==========

``make -k own-checks`` passed on the final layout, and ``make signoff`` ended
with status 0 (2,437 s for the second pass)::

   XCHECK PASS
   throughput: PASS, triangle_cycles x lanes = 1530.0, limit 1536 (256 cycles at 6 lanes, 512.0 cycles at 3)
   ROOT LATENCY PASS: worst 36 cycles, limit 44
   SCAN SHIFT PASS
   slvt_share: PASS, SLVT 0.00% of 140,995 cells, limit 32%
   gds_layers: PASS, 0 shapes on GDS layers 80 (M8), 90 (M9), 75 (V7), 85 (V8), 95 (V9), every datatype, every cell
   l_utilisation: PASS, 54.86% of the L, limit 70%

Stage times
===========

Ten threads, on a machine that other work shared for part of the run:
synthesis 4:36, floorplan 0:48, global placement 9:06, placement 3:56, clock
tree 6:09, global routing with repair 26:14, detailed routing 41:42, finishing
3:17, ECO 5:43. The first pass ended in the views step after 104 min
(6,262 s). The second pass skipped every stage, wrote the views in about
9 min with four sessions at a time, and ran sign-off in 27:08.

Release check
=============

``signoff run signoff/micromesh_bounds.toml --release`` ran on the same build
and compared the figures with the ``runs/signoff.csv`` just written::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS micromesh_bounds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release mode was first tried on the run 08 layout. It asked for nothing
beyond the normal checks there and failed on the same two items (slack and
clocks). A clean-clone run of ``.ci/run`` on commit ``fd32555`` passed in
1,190 s with ``FLOW_CORES=4`` on four cores.

Still thin
==========

- Hold at FF is +0.5 ps on ``output_side/write_value[151]`` to
  ``wd_in[23]`` of a hierarchy-bank SRAM. The SRAM views are typical only,
  so the figure is an estimate. The ECO's hold step does not cover SRAM
  inputs.
- Setup at SS is +12.9 ps, in the input unit's skid buffer.
- Drop is 2.46% of 3% on VDD from ideal feed points, which leaves 0.54% of
  the supply for the chip's grid above the feed points.
