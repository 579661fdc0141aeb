=====================================
Run 08: router marker and feed points
=====================================

Run 08 rebuilt the frozen RTL from an empty ``build/`` on a fresh clone of
commit ``18226e2``, with ``make signoff FLOW_CORES=10``. The clone was moved to
commit ``7579540`` before its views and sign-off steps, so that sign-off read
the square feed-point array, the exact-latency bench run and the new views
step. It changed two things from run 06: a gap between the stacked record
queues, and the feed points.

.. image:: img/route_run08.png

The router marker is gone, and the pending row that listed it failed the
``routing`` check only because nothing was left under it. Two new misses
stood in the way of SIGNOFF PASS: hold at FF by 0.3 ps and clock slew at TT on
one register. Both are repaired in the flow of run 09.

Router marker
=============

Runs 05 and 06 left one marker, in the same place::

   violation type: Metal Spacing
       srcs: net:slot_load_record\[256\] inst:front/records/beat0_memory/macro
       bbox = (35.3740, 161.6160) - (35.4100, 161.6640) on Layer M4

``slot_load_record[256]`` is ``rd_out[0]`` of the record-queue SRAM RQ1
(``front/records/beat1_memory``), which sat directly on top of RQ0
(``beat0_memory``) at y = 161.616 um. Both are fakeram7_64x256, placed MY at
x = 2.16 um. The router's access to the pin was on the pin's own track, going
east from the pin edge::

   - slot_load_record\[256\] ( ... ) ( front/records/beat1_memory/macro rd_out[0] )
     NEW M4 ( 35392 161676 0 ) ( 38172 * )

Every SRAM origin was on the M4 grid (y a multiple of 48 nm, pin centres at
12 nm + 48 nm k, the track offset), so the pin was on its track. The cause is
the macro's abstract. The fakeram LEF obstructs M4 over the whole macro,
0 to 46.8 um, and that obstruction is wide metal, for which the technology
LEF asks 72 nm of spacing (``SPACINGTABLE ... WIDTH 0.025 0.072``). The first
pin of the macro, ``rd_out[0]``, lies 48 nm above its lower edge, so with the
two macros abutted the pin itself stood 48 nm from RQ0's obstruction. The
marker box is exactly that 48 nm gap across the pin's width. No route to the
pin can clear it, which is why 64 iterations of detailed routing left it.

The floorplan step now places RQ0 2.16 um below RQ1 (a multiple of both the
M4 pitch and the row height), and it fails on any SRAM signal pin off the M4
tracks or within 72 nm of another macro. Its self-test shows the old stack
failing with exactly one finding, ``RQ1 pin rd_out[0] is 0.048 um from RQ0 on
M4``. Detailed routing of run 08 ended with ``Number of violations = 0``, and
sign-off's routing rules check found none.

Feed points
===========

The drop map of run 06 (``scripts/drop_map.py`` on sign-off's node voltages,
4 um tiles, crosses at the feed points) put the worst drop in the middle of
the L, midway between the feed rows at 79.92 and 131.76 um, where the lanes,
the corner generator and their clock leaves are densest:

.. image:: img/drop_vdd_run06.png

The feed points now lie on a 43.2 um square array, 34 a rail, with a row at
y = 108 um through that area. On the run 06 layout sign-off's ``ir`` check
read 2.47% (VDD) and 2.44% (VSS) with it. An irregular array with a row added
at 113.4 um read 2.31% and 2.24% and was not taken, because the chip repeats
one array for all twelve instances. Run 08:

.. image:: img/drop_vdd_run08.png

The worst VDD tile is now at x = 152 to 156 um, y = 84 to 88 um, between the
rows at 64.8 and 108 um, under the densest logic.

Before and after
================

.. list-table::
   :header-rows: 1

   * - figure
     - run 06
     - run 08
   * - verdict
     - OPEN (routing)
     - FAIL (routing row empty, slack, clocks)
   * - router markers
     - 1
     - 0
   * - setup WNS func SS / TT / FF (ps)
     - +18.7 / +188.9 / +239.7
     - +15.7 / +194.3 / +278.7
   * - hold WNS func SS / TT / FF (ps)
     - +9.6 / +10.3 / +5.5
     - +9.1 / +6.8 / -0.3
   * - setup WNS shift SS / TT / FF (ps)
     - +7,458 / +7,608 / +7,680
     - +7,448 / +7,605 / +7,690
   * - static drop VDD / VSS
     - 2.95% / 2.91% (26 points)
     - 2.46% / 2.38% (34 points)
   * - worst clock-pin slew at TT (ps, limit 60)
     - 34.8
     - 72.3 on one register
   * - port registers from the mean, SS (ps, limit 45.5)
     - 41.9
     - 32.0
   * - clock latency, mean at SS, and skew (ps)
     - 347, 61.5
     - 345, 66.8
   * - cells placed, standard-cell area
     - 140,555, 18,059 um2
     - 140,983, 18,091 um2
   * - SLVT cells swapped by the ECO
     - 16
     - 24
   * - power at SS, workload
     - 65.6 mW
     - 65.7 mW
   * - wire
     - 775,733 um
     - 778,723 um

Die, core and the L are those of run 06, now fixed. Record, goals (die area
70,418 of 70,500 um2), DRC, LVS, equivalence, gate-level simulation,
crossings, coverage and mutants (28 of 30 with the latency run) pass.

Misses
======

Hold at FF missed by 0.3 ps on ``scan_in[1]`` to
``front/input_side/pin_data[3]$_DFF_P_/SI``, through one hold buffer
(``hold26087``, BUFx2). The flow repaired hold with a 15 ps margin with both
corners in one session and ended at +2.8 ps in its own view, while sign-off
reads each corner alone. The ECO stage now also swaps the LVT cell nearest
each register input under 10 ps of hold to its RVT twin, where that cell has
60 ps of setup to spare. On the run 06 layout the ECO's own hold figure rose
from +6.9 to +9.2 ps with 11 cells swapped.

Clock slew at TT reached 72.3 ps on ``front/scheduler/group_valid`` against
60 ps. The tree builder hung this register on an upper net of the register
tree (``clknet_4_11_0_clk_regs``), 98 um from its driver, and it stayed there
through routing. Of 14,852 register clock pins, only this one is more than
40 um from its driver (two clock gates are too, and they passed). The
clock-tree hook now gives every register clock pin more than 40 um from its
driver a BUFx12 of its own beside it, before timing repair.

Stage times
===========

Ten threads, shared with other work for most of the run: synthesis 4:56,
floorplan 0:35, placement 13:29 (global placement 9:35), clock tree 6:30,
global routing with repair 30:20, detailed routing 44:03, finishing 3:51,
ECO 6:00, views about 20 min (one session after another), sign-off 25:50.
