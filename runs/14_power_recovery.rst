=========================
Run 14: power recovery
=========================

Release 1.1 draws 64.47 mW at SS on the bench workload, of which 17.63 mW are
the SRAMs as the specification estimates them. This run split the rest by
class, unit and clock gate, and judged each way of cutting it at synthesis and
at the clock-tree stage with ``make power-estimate`` (``scripts/power_split.py``
on the clock-tree database, placement parasitics and the workload's activity
simulated on that netlist). Function, cycle timing and the outline do not
change. The RTL does not change either.

Where the power is
==================

From ``make power-split`` on the run 12 sign-off report. The own power pass
lies 0.06 % below sign-off's. Register clock pins are the flip-flops' internal
power in a second pass in which no pin but the clock toggles.

.. list-table:: Release 1.1, SS, workload (mW)
   :header-rows: 1

   * - class
     - power
   * - clock tree (1,233 leaf and 198 other BUFx12, 1,095 dummy loads, SRAM clock buffers)
     - 12.80
   * - clock gates (3)
     - 0.00
   * - register clock pins
     - 13.52
   * - register data
     - 2.56
   * - combinational, without hold buffers
     - 16.11
   * - hold buffers (7,731)
     - 0.41
   * - leakage
     - 1.45
   * - SRAMs
     - 17.63
   * - total
     - 64.47

By unit, with the clock tree shared out by the registers below it, the corner
generator takes 12.4 mW, each expansion lane 6.3 to 6.4 mW (3.6 mW of it
combinational), the output unit 15.0 mW (11.6 mW in its SRAMs) and the record
queue 5.1 mW (4.0 mW in its SRAMs). The clock network and the registers' clock
pins are 26.3 mW, 56 % of the logic.

Three clock gates cover 11,796 of the 14,278 registers, but two of them are
open nearly all the time on the workload:

.. list-table:: Clock gates of release 1.1
   :header-rows: 1

   * - gate
     - registers
     - open share of the workload's cycles
   * - ``arithmetic_gate``
     - 8,789
     - 96.8 %
   * - ``decode_gate``
     - 1,760
     - 33.8 %
   * - ``output_gate``
     - 1,247 and 7 SRAMs
     - 97.3 %

The flow logs name 7,731 hold buffers (7,491 at the clock tree, 240 at global
routing). 5,084 sit on scan links, 1,202 at D inputs, 718 at SRAM inputs, 19
behind scan inputs and 708 elsewhere. They cost only 0.41 mW, since a scan link
toggles with its register.

Clock gating
============

Most registers with an enable are clocked every cycle behind a hold
multiplexer. Yosys ``clockgate`` after synthesis (Physical design flow,
section Synthesis) gave 90 gates in front of 5,070 flip-flops in banks of at
least eight. The netlist shrank from 132,115 to 120,989 cells and from 28,133
to 27,098 um2 of area (macros included), since the multiplexers went. In the
workload simulation of the synthesised netlist the registers clocked per cycle
fell from 12,752 to 8,608, and most new gates are open in under 10 % of the
cycles. Gating banks under eight was not tried. The rest of the record-queue
and output tables (about 960 quiet flip-flops in groups of two to six) would
need a gate per two to six registers.

Placing the gates in the tree took four tries at the clock-tree stage (both
corners, placement parasitics, 4 threads):

.. list-table::
   :header-rows: 1

   * - gates in the tree
     - clock arrival at SS (ps)
     - setup WNS (ps)
     - hold buffers
     - hold WNS (ps)
   * - as synthesised, on the tree builder's macro tree
     - 555 to 721
     - -4.8
     - 16,512
     - -71.5
   * - copies of up to 16 registers placed among them
     - 557 to 690
     - +5.4
     - 15,739
     - -33.4
   * - the same, macro clustering 30 and 50 um
     -
     - +0.7
     - 15,347
     - -40.5
   * - taken off before the tree, back beside each leaf buffer
     -
     - +6.8
     - 12,479
     - -80.1
   * - taken off before the tree, back behind each leaf
     -
     - +9.0
     - 2,521 (with the chain restitch and delay cells)
     - +15.0

The tree builder treats a gate as a macro sink and balances the macro and
register trees with chains of up to 15 delay buffers, so the arrival spread
grew with every gate. A gate beside the leaf buffer, driven from the net
above, loaded that net with all its copies (69 sinks, 204 ps of slew) and made
its branch 170 ps late. Behind the leaf, 90 gates became 1,370 copies, and the
gated registers are clocked one gate delay after the free ones on their leaf.

Hold buffers
============

On the release 1.1 placement, restitching each chain leaf by leaf after the
tree and letting the hold pass use the HB delay cells cut the hold cells at the
clock tree from 7,491 to 2,033, of which 810 on scan links (Physical design
flow, section Clock trees, has the table). Links inside one leaf kept at least
14.6 ps of hold slack without a buffer. The hold margin stays at 15 ps over
both corners, since release 1.1 signed off with only 2.4 ps at FF.

Clock tree
==========

``flow/clock_power.tcl`` on release 1.1's placement, one variant after
another (default data activity, so the figures are the tree's alone):

.. list-table::
   :header-rows: 1

   * - tree
     - clock network (mW)
     - leaves
     - setup WNS SS (ps)
     - hold buffers
   * - BUFx12, dummy loads (release 1.1)
     - 14.44
     - 1,252
     - +11.6
     - 7,491
   * - BUFx6f leaves
     - 11.08
     - 1,252
     - +10.5
     - 7,344
   * - BUFx6f leaves, no dummy loads
     - 9.95
     - 1,252
     - +2.6
     - 7,294
   * - the same, 30 registers a leaf
     - 6.95
     - 516
     - +5.4
     - 7,764
   * - the same, 20 registers a leaf
     - 7.74
     - 733
     - +10.0
     - 7,734
   * - the same, 15 registers a leaf
     - 9.01
     - 972
     - +10.4
     - 7,708

BUFx12 leaves drove a median of 8.5 fF, and BUFx6f needs half the internal
energy. The dummy loads cost 0.46 mW of their own and 1.1 mW with the load
they add above them. Leaves of 30 registers raised the sink slew to 87 ps at
SS, and leaves of 20 or 15 moved the port registers 34 ps from the mean arrival
(limit 45.5 ps, 15 ps before). A list of four buffer sizes with no cluster size
gave 1,605 BUFx8 leaves and a hold repair that was stopped at -30.6 ps after
6,442 buffers.

Combined
========

With the gates behind the leaves, the chains restitched, the delay cells and a
tree of about 20 registers a leaf on the smallest buffer of the list (the
builder chose BUFx8) without dummy loads:

.. image:: img/cts_run14.png

.. list-table:: Estimates at the clock-tree stage, SS, workload (mW)
   :header-rows: 1

   * - class
     - release 1.1
     - gates and hold only
     - gates, hold and tree
   * - clock tree
     - 12.92
     - 12.82
     - 6.96
   * - clock gates
     - 0.00
     - 0.95
     - 0.80
   * - register clock pins
     - 13.52
     - 9.03
     - 9.08
   * - register data
     - 2.55
     - 2.62
     - 2.64
   * - combinational
     - 15.99
     - 15.50
     - 15.50
   * - hold buffers
     - 0.40
     - 0.13
     - 0.12
   * - leakage
     - 1.44
     - 1.36
     - 1.31
   * - SRAMs
     - 17.60
     - 17.60
     - 17.60
   * - total
     - 64.42
     - 60.02
     - 53.99

The last column had 1,031 leaf gates, setup +9.6 ps after repair, hold met at
the 15 ps margin and 1,554 hold cells. It went into run 15. The estimate read
release 1.1 within 0.1 % of its sign-off figure, but routing was not run on any
of these databases, so the routed figures of run 15 decide.

Not tried: operand isolation of the lanes (their registers toggle on 12.5 % of
cycles and the arithmetic gate is open 97 % of the time), gates for banks under
eight, and a threshold-voltage recovery step (leakage is 2 % of the total).
