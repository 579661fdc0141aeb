==========================================
Run 16: release 1.3, the ERRORS clear as ECO
==========================================

Release 1.3 makes ``ERRORS`` write-one-to-clear as an ECO on release 1.2's
final ``eco`` database. Run 16 used the build of run 15, whose stages were
reused by their content keys, and ran ``make errors`` and
``make signoff-errors RECORD=1`` at 10 threads from commit ``4b38fac``. Two of
its results led to changes after it (see Sign-off).

.. image:: img/eco_run16.png
   :width: 640

.. image:: img/eco_run16_zoom.png
   :width: 640

The new cells are ringed in red: the APB side at the south edge beside the
APB pins, the counters' terms and the two core registers in the input unit.

Functional patch
================

The patched RTL was synthesised by the release's own script
(``make errors-synth``, 5:18). Its unchanged modules did not come out as
release 1.2's: box_reducer, corner_generator, the three direction_sums,
output_unit and record_queue each had a few dozen cells more or less, and
their unnamed state registers and clock gates were numbered differently,
because Yosys numbers a module's cells after those of the modules synthesised
before it. The unpatched RTL synthesised again from another path gave release
1.2's netlist module for module, so the numbering and not the path moved. A
first equivalence check of the patched database against that netlist failed
on 175 registers and 40 SRAM inputs, all behind the renamed gates. The netlist
that sign-off compares with (``files.synth``) therefore takes the five modules
that the patch changes (``apb_regs``, ``core_regs``, ``input_unit``,
``front_end`` and the top) from the patched synthesis and every other module
from release 1.2's (``flow/eco_merge.py``), and the ``rtl`` check compares the
final netlist with the patched RTL itself.

``flow/eco_patch.py`` simulates release 1.2's routed netlist and that netlist
with the same register states and port values (32,768 vectors), pairs the
registers by name and finds 48 whose next state differs and 5 new ones:

    eco_patch: 48 registers changed, 5 added, 0 not in the new netlist

It then mends one cut at a time, choosing among the nets and input pins in
the cones of the wrong registers the one whose new function corrects most of
them and breaks none, at the fewest copied cells. The first cut puts the
``C`` input of ``apb_side/_397_`` (part of the address decode) on an existing
net and mends 10 registers with no new cell; the counters' reset terms are
each one rewired pin to a new ``NOR2`` of the reset and the clear. The patch
adds 53 gates and 5 flip-flops, rewires 42 pins and leaves 25 gates without a
load, which are removed. The result is checked on two fresh seeds, and is seen
to fail with its first rewired pin put back (10 registers differ).

A second try failed the equivalence check on all 16 dropped-count registers
and two malformed-count bits: the patch had joined the new gate enable to an
existing OR of 14 of the 16 count bits, which agreed on every vector because
the carry patterns of the stimulus were drawn on the flip-flops' inverted
outputs only. With half the patterns inverted, the same search builds the
enable from the new netlist's own gates, and sign-off's equivalence check
passed on the edited database (69 s):

    PASS  equiv        6 of 6 items passed, 69 s

Edit and route
==============

``flow/eco_errors.py`` makes the edit on a copy of release 1.2's final
database. Each new cell goes into the filler run nearest the centroid of the
cells that it connects to, two sites apart from other cells and away from the other new cells; the 59 cells stand a median of 1.5 um and at most 5.2 um from that centroid. The edit took 75 filler cells out. The new
flip-flops take the clock leaf, the scan enable and the chain position of the
nearest flip-flop of their own clock whose clock is not gated:

.. code-block:: text

   apb_side/held_clear_dropped$_DFFE_PP_ clocked by clknet_3_3_0_apb_clk, scan after apb_side/held_mode_depth\[1\]$_DFFE_PP_ and before apb_side/pslverr$_SDFF_PP0_ (5.40 um)
   apb_side/held_clear_malformed$_DFFE_PP_ clocked by clknet_3_2_0_apb_clk, scan after apb_side/acknowledge_sync/data_out$_DFF_P_ and before apb_side/write_hold$_DFFE_PP_ (3.19 um)
   apb_side/write_clear_dropped$_DFF_P_ clocked by clknet_3_2_0_apb_clk, scan after apb_side/acknowledge_sync/data_out$_DFF_P_ and before apb_side/held_clear_malformed$_DFFE_PP_ (1.51 um)
   core_side/clear_dropped$_SDFF_PP0_ clocked by clknet_leaf_79_clk_regs, scan after front/input_side/malformed_count\[14\]$_SDFF_PP0_ and before front/input_side/malformed_count\[5\]$_SDFF_PP0_ (15.01 um)
   core_side/clear_malformed$_SDFF_PP0_ clocked by clknet_leaf_77_clk_regs, scan after front/input_side/malformed_count\[4\]$_SDFF_PP0_ and before front/input_side/malformed_count\[1\]$_SDFF_PP0_ (14.42 um)

The three ``apb_clk`` registers join chain 0 and the two ``clk`` registers a
chain of the counters' leaf. The new registers are SDFHx2 (SDFHx1 has the same
function).

``apb_pwdata[16]`` gets a ``BUFx2`` port buffer at its pin. The touched nets
lose their wires and are routed again by the incremental global route and the
detailed router.

Five routes failed before this one, and each taught something:

- The router stopped on
  ``arithmetic/corners/gen_axis[0].low_adder/align_significand[3]`` (pin
  ``SE``, no access point, DRT-1231), on a net that the ECO did not touch. A
  fresh router session on release 1.2's database with no edit at all stops on
  the same pin. Once that net's wires are taken off, the same session routes
  the unedited database to 0 violations. The ECO now takes off the wires of
  each net that the router names and routes again; a second net
  (``dropped_count[7]``, pin ``D`` of ``core_side/held_errors[23]``) was named
  only while the router was mending violations beside the new cells.
- Computing pin access again before the route moved every access point and
  left 50,799 violations after the first iteration, so it was dropped.
- With the new cells packed a site apart, 84 violations (shorts and
  end-of-line spacing on M2 beside the new flip-flops and the APB cells, and
  clock trunks against the rails) stayed through 64 iterations. Spread two
  sites apart and away from each other, the route ends clean.
- Taking the fill off for the route, as the flow routed before filling, is
  kept; it did not remove the access-point stop by itself.
- The fill was first put back by the flow's filler placement with the LVT
  fillers only, which stopped after 106 cells (DPL-0050, no filler for
  SLVTN), since release 1.2's ECO left SLVT and RVT cells. The fill now returns
  as it was, and the gaps beside the new cells are filled with the fillers of
  every threshold voltage.

In this run (``make errors``, 10 threads) the router named the
``align_significand[3]`` net once; after its wires were taken off, it ended
with 297, 84, 1 and then 0 violations, and the edit touched 120 nets:

.. code-block:: text

   eco_errors: router violations: 0 on the edit's nets and cells, 0 elsewhere
   eco_errors: fill put back: 176094 cells as before the route, 190 new in the gaps beside the new cells

Timing
======

Setup and hold were judged one corner and one mode per session on the
extracted ECO database, before and after the hold step of release 1.2's ECO
(``flow/eco_errors_judge.tcl``, ``flow/eco_hold.tcl``); the flow's view of
setup at SS func is tighter than sign-off's (5.0 ps against 11.6 ps on release
1.2).

The same judging session on release 1.2's final database gives setup
+5.01 ps and hold +21.96 ps at SS func, and port registers 34.4 ps (``clk``)
and 1.2 ps (``apb_clk``) from their mean. After the ECO:

.. list-table::
   :header-rows: 1

   * - corner, mode
     - setup before / after hold step (ps)
     - hold before / after (ps)
     - port registers from their mean, clk / apb_clk (ps)
   * - SS func
     - +5.84 / +5.84
     - +20.08 / +20.08
     - 34.8 / 2.1
   * - SS shift
     - +7459.16 / +7459.16
     - +20.08 / +20.08
     - -
   * - TT func
     - +202.41 / +202.41
     - +11.27 / +14.90
     - 28.5 / 1.8
   * - TT shift
     - +7613.41 / +7613.41
     - +11.27 / +14.90
     - -
   * - FF func
     - +260.81 / +260.81
     - +3.86 / +8.73
     - 28.8 / 1.7
   * - FF shift
     - +7682.70 / +7682.70
     - +3.86 / +8.73
     - -

The worst hold before the step was the new path from ``apb_pwdata[16]``
through its port buffer to ``apb_side/write_clear_dropped`` (+3.86 ps at FF),
the case of finding 15. The step swapped 18 cells to RVT in two rounds: that
port buffer and one new gate on this path, and 16 cells of release 1.2 on
paths that the ECO did not touch but whose FF margin fell under 10 ps with the
new route and extraction (nine inputs of ``output_side`` fed by the reducer,
three quarter buffers of the scheduler and two scan links). None was below
zero. Three inputs stay under the margin and above zero.
The clock arrival of the port registers moved by
less than 0.5 ps (``clk``) and 0.9 ps (``apb_clk``) against release 1.2.

Sign-off
========

The sign-off command on ``signoff/micromesh_bounds_errors.toml``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 220 s
   PASS  frozen       7 of 7 items passed, 339 s
   PASS  rtl          6 of 6 items passed, 921 s
   PASS  routing      6 of 6 items passed, 1198 s
   FAIL  goals        6 of 7 items passed, 0 s
           fail cells_resized: 16 (at most 10)
   SIGNOFF FAIL micromesh_bounds_errors (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found no change of ports, pins, pin order, outline,
placement or clock tree beyond the 30 listed cells, and gave 59 cells added,
25 removed, 16 resized, 0 moved and 189 nets rerouted, against the targets of
59, 25, 10, 0 and 250. The 16 resized cells are the hold step's swaps on paths
that the ECO did not touch.

The own checks on the ECO's database passed for the four-state reset check
(on the patched RTL), throughput (1,530 against 1,536), SLVT share (0.08 %),
M8 and M9 shapes and the utilisation of the L. The scan shift check failed on
balance before it simulated:

.. code-block:: text

   chain  1  clk        947  traced (inverting), not simulated
   chain 12  clk        950  traced (true), not simulated
   FAIL clk chains run from 947 to 950 registers, more than one apart

Both new ``clk`` registers had followed their nearest neighbour into chain 12.
After run 16 the ECO joins each new register to the nearest member of a
shortest chain of its clock, and the hold step judges and repairs only the
inputs that the edit's nets reach, as the review's fix for finding 15 says;
neither is signed off yet.

Not checked
===========

The SRAM views are typical only, so SRAM powers and the timing of SRAM paths
are estimates. The clearing-edge rule is checked by the unit bench only.
