=======================
Run 10: area recovery
=======================

Release 1.0 synthesised to 137,268 cells, 2.7 times the plan's estimate. The
size check counts 126,452 without buffers and ties. This run measured where
the cells are, judged each way to remove them at synthesis and then at placed
timing at SS, and froze the netlist and the outline of release 1.1. Function
and cycle timing at the ports do not change.

Where the cells are
===================

Release 1.0 (run 09), from ``scripts/unit_table.py`` on the synthesis
statistics and on the final database. Added cells are those that placement,
the clock tree, repair and the ECO created (``hold``, ``place``, ``wire``,
``clkbuf`` and similar names). Most synthesis buffers are removed by repair, so
a unit can end with fewer cells than it was synthesised with.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Area (um2)
     - Final cells
     - Added cells
     - Final area (um2)
   * - corner generator
     - 47,500
     - 5,212
     - 5,638
     - 43,728
     - 1,166
     - 5,721
   * - each expansion lane
     - 15,055
     - 1,090
     - 1,822
     - 13,701 to 13,728
     - 219 to 263
     - 1,765
   * - node scheduler
     - 7,434
     - 789
     - 812
     - 6,473
     - 176
     - 797
   * - output unit
     - 7,312
     - 1,247
     - 888
     - 8,053
     - 1,283
     - 1,066
   * - displacement decoder
     - 7,269
     - 1,390
     - 990
     - 6,986
     - 139
     - 1,065
   * - offset unit
     - 6,484
     - 713
     - 788
     - 6,172
     - 69
     - 811
   * - input unit
     - 4,012
     - 837
     - 523
     - 4,438
     - 703
     - 614
   * - min-max tree
     - 3,992
     - 405
     - 466
     - 3,849
     - 27
     - 480
   * - box reducer
     - 2,437
     - 213
     - 300
     - 2,312
     - 66
     - 304
   * - record queue
     - 2,138
     - 398
     - 263
     - 2,853
     - 898
     - 347
   * - block queue
     - 969
     - 204
     - 122
     - 1,156
     - 252
     - 150
   * - node reduction
     - 994
     - 117
     - 119
     - 900
     - 3
     - 119
   * - rest of the block
     - 1,562
     - 304
     - 200
     - 12,962
     - 11,552
     - 1,320
   * - total
     - 137,268
     - 15,099
     - 16,574
     - 140,995
     - 17,052
     - 18,092

Of the 17,052 added cells, 8,870 are hold buffers (all BUFx2). 3,683 drive a
scan flip-flop's SI pin and 4,109 drive another hold buffer, so about 8,000 sit
on the scan links, where a flip-flop's output feeds the next one's scan input
directly and the hold margin at FF in shift exceeds the clock-to-output time.
The clock tree adds 2,655 (1,287 leaf buffers, 1,150 dummy loads that balance
the leaves, 218 others), and placement and timing repair 5,527 (4,904 of them
named ``place``). 13,325 cells of the synthesised netlist are gone from the
final one, most of them among its 10,816 buffers and ties, which leaves the net
gain of 3,727 cells. The floorplan and constraints could remove part of this:
hold-delay cells in place of BUFx2 chains on the scan links (the platform bars
the HB cells with every ``xp`` cell), and a tree without dummy loads. Neither
was tried here, because both change the hold and skew figures that release 1.0
closed.

Candidates
==========

Each candidate was judged first by its synthesis figures and then by the
worst setup slack per unit at SS on the placed database (ideal clocks, the
flow's SDC with its uncertainty and derates, ``scripts/unit_slack.py``).
Release 1.0 placed at -14.7 ps (record queue) to +316 ps.

.. list-table:: Synthesis of the release 1.0 RTL
   :header-rows: 1

   * - Mapping
     - Cells
     - Area (um2)
   * - flow speed script (release 1.0)
     - 137,268
     - 16,574
   * - flow area script (``ABC_AREA = 1``, delay-driven map)
     - 166,136
     - 18,933
   * - ``map -a`` with buffering
     - 135,138
     - 15,590
   * - ``amap``, no buffering
     - 110,487
     - 13,436
   * - ``amap -m`` after ``&fraig`` (``flow/abc_area.script``)
     - 107,037
     - 13,252
   * - ``&nf -R 1000``
     - 121,193
     - 14,930
   * - ``amap -m`` with Han-Carlson prefix adders
     - 106,352
     - 13,172
   * - speed script with Han-Carlson prefix adders
     - 139,622
     - 16,834

Area-only mapping of the whole netlist saves a fifth of the area, and timing
does not survive it. At placement the lanes missed by 700 ps, the offset unit
by 660 ps, the corner generator by 416 ps and the output unit by 308 ps. The
worst path ran through the 75-bit sum of a lane's rounding adder as a ripple
of about 60 cells (1,754 ps against 854 ps), because the speed script rebuilds
the carry chain and the area mapping keeps it. Yosys's Han-Carlson carry
network in place of the ripple left the lanes 700 to 800 ps short all the same,
since the area mapping also drops the buffering and upsizing of every wide
fan-out. The ``&nf`` mapping with a relaxed delay target missed by several
nanoseconds and was stopped during placement.

.. list-table:: Worst setup slack per unit at placement, SS (ps)
   :header-rows: 1

   * - Unit
     - Release 1.0
     - ``amap -m``, 1.0 RTL
     - ``amap -m``, prefix adders, 1.1 RTL
     - Release 1.1 netlist
   * - corner generator
     - +15.4
     - -415.8
     - -1,065.3
     - +23.4
   * - expansion lanes
     - +47.7
     - -697.3
     - -797.4
     - +38.4
   * - offset unit
     - +19.5
     - -659.8
     - -563.2
     - +7.2
   * - output unit
     - +24.1
     - -308.0
     - -331.3
     - +56.6
   * - node scheduler
     - +3.0
     - -214.8
     - -140.9
     - +12.4
   * - min-max tree
     - +80.5
     - -80.3
     - -136.5
     - +86.8
   * - box reducer
     - +152.6
     - -35.3
     - -33.6
     - +142.6
   * - input unit
     - +70.4
     - -12.6
     - -46.0
     - +16.2
   * - displacement decoder
     - +56.6
     - +1.7
     - +14.5
     - +28.2
   * - record queue
     - -14.7
     - +11.1
     - -79.2
     - +29.5
   * - block queue
     - +111.5
     - +62.2
     - +21.2
     - +83.1
   * - node reduction
     - +316.3
     - +273.8
     - +159.7
     - +209.7
   * - rest of the block
     - +21.2
     - -90.2
     - -45.1
     - +1.4

RTL changes at unchanged ports (``scripts/unit_timing.sh``, SS, ideal
clocks and wires):

* Corner generator. Root midpoints are kept as the lower bound and bits 0 and
  23 of the upper bound (612 in place of 1,152 flip-flops), each corner adder
  builds only the rounding it uses, and the direction sum forms its magnitude
  as the complement of one sum. 48,474 to 45,605 cells, 5,212 to 4,669
  flip-flops, 5,801 to 5,371 um2, worst slack 182.9 to 185.4 ps.
* Lanes. Each rounding adder builds only the rounding its term uses, and the
  trailing-zero counter is replaced by a test on the filled magnitude. A lane
  went from 15,085 to 14,544 cells and 1,094 to 1,018 flip-flops, worst slack
  169.7 to 163.8 ps.
* Input unit. The skid count is copied per 32-bit data slice, so no register
  drives the enables of all 256 bits (543 loads a count bit before, 67 after).
  This is the cause of release 1.0's worst path at SS and costs 24 um2.

Rejected at the RTL: sharing the midpoint adders between the two phases of a
corner (both bounds are needed in the first phase, so the second would come a
cycle late), sharing between a lane's lower and upper terms (after the end
selection each input feeds one term only), reading the directions straight
from the record slot (the beat outputs would change on idle cycles after a
reload) and narrowing the 12-bit exponents (the shared rounding adder would
change at its ports). Every change was compared with its release 1.0 copy
(``make equiv``) and the locked bench passes on it.

Release 1.1 netlist
===================

The arithmetic keeps the speed script. The four units that kept their margin
under area-only mapping (displacement decoder, record queue, block queue, node
reduction) are mapped for area. On this netlist every unit placed with margin,
the worst at +1.4 ps (the top level's own logic) where release 1.0 placed at
-14.7 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1 netlist
     - Aim
   * - cells at synthesis
     - 137,268
     - 132,115
     -
   * - cells without buffers and ties (``logic_cells``)
     - 126,452
     - 121,867
     - 100,000
   * - flip-flops
     - 15,099
     - 14,337
     -
   * - standard-cell area at synthesis (um2)
     - 16,573
     - 16,013
     - 12,430
   * - core outline at 52% (um)
     - 330.048 x 206.280
     - 326.592 x 204.120
     -

The aim is missed. Three ways were tried. Area-only mapping of the whole
netlist reached 107,037 cells and 13,252 um2 (20% less), with a prefix carry
network and the 1.1 RTL 101,559 logic cells and 12,719 um2 (23% less), and both
missed timing by 0.7 to 1 ns at placement. The RTL changes at unchanged ports
saved 2,869 cells in the corner generator, 1,623 in the lanes and 4% of their
area. What limits the figure is the arithmetic itself: the lanes, the corner
generator's adders and direction sums and the offset unit hold 60% of the area,
and they only meet 909 ps with the speed script's restructuring and buffering.
Port-exact behaviour leaves little to share, since both bounds of every
interval are needed in the same cycle. A larger saving needs the lanes' and
adders' carry paths written as explicit prefix trees, or a pipeline stage,
which changes the latency that the bench checks.

The placement figures above come from a build at five threads in the working
tree. Release 1.1 itself was built from a clean checkout at ten threads (run
11).

.. image:: img/place_run10.png
   :width: 600
