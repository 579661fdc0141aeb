=====================================
Run 19: ECO scan chains rebalanced
=====================================

Runs 16 and 18 joined each new ``clk`` register to its nearest neighbour, and
both fell into chain 12, which then held 950 registers against 947 in chains 1
and 8 and 948 in the rest. Run 19 keeps those joins and then moves existing
registers one chain over until the ``clk`` chains are within one register of
each other. The stitch of release 1.2 walks each chain up the west half and
down the east half of a column of the core, so neighbouring chains meet along
the column edges. A register of the long chain is taken out of its chain (its
successor's scan input goes to the net that fed it) and put into a link of
the next chain that passes within 5 um, between two registers of that chain.
Only the three scan inputs change, so every link keeps its hold buffers and no
cell moves. A move with registers on more than one clock leaf costs 20 um
extra, and every move costs 1 um, so the path from the long chain to each
short chain takes the fewest moves that stay on one leaf where one is found.

Run 19 (``make errors`` and ``make signoff-errors``, 10 threads, commit
``3f57a69``) ran on the build of run 15. Chain 12 gave one register to chain
11 and on towards chain 8 (four moves), and one towards chain 1 (eleven
moves):

.. code-block:: text

   eco_errors: chains after the joins: 0:55 1:947 2:948 3:948 4:948 5:948 6:948 7:948 8:947 9:948 10:948 11:948 12:950 13:948 14:948 15:948
   eco_errors: scan: arithmetic/corners/beat_position_low\[18\]$_DFF_P_ from chain 12 ... to chain 11 ..., -21.38 um of link added, 2 clock leaves
   eco_errors: chains after the balance: 0:55 1:948 2:948 3:948 4:948 5:948 6:948 7:948 8:948 9:948 10:948 11:948 12:948 13:948 14:948 15:948

Fourteen of the 15 moves keep the five registers of the move on one clock
leaf, and every move shortens the links (by 1.3 to 21.4 um). The route named
the ``align_significand[3]`` net once, as in runs 16 to 18, and its second
call reached zero violations in four iterations (373, 87, 89, 1, 0). The hold
step found one input under its 10 ps margin, the ECO's own path from
``apb_pwdata[16]`` at FF in shift (4.57 ps), and swapped the ECO's
``eco_53`` to RVT, as in run 18. No relinked scan input came under the
margin.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 332 s
   PASS  slack        42 of 42 items passed, 383 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS micromesh_bounds_errors: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared with run 18's figures in ``runs/signoff.csv``. The
scan shift check then shifted all 16 chains:

.. code-block:: text

   chain  0  apb_clk     55  pass (inverting, 3 buffers, 0 inverters)
   chain  1  clk        948  pass (true, 91 buffers, 0 inverters)
   ...
   chain 15  clk        948  pass (true, 80 buffers, 0 inverters)
   register core_side/clear_dropped$_SDFF_PP0_: chain 12, stage 42 of 948 from scan_in
   register core_side/clear_malformed$_SDFF_PP0_: chain 12, stage 49 of 948 from scan_in
   SCAN SHIFT PASS

.. list-table::
   :header-rows: 1

   * - figure
     - run 18
     - run 19
   * - ``clk`` chains (registers)
     - 947 to 950
     - 948
   * - cells added, removed, resized, moved
     - 59, 25, 0, 0
     - 59, 25, 0, 0
   * - nets rerouted (target 250)
     - 189
     - 233
   * - setup WNS func SS / TT / FF (ps)
     - +12.3 / +205.8 / +262.0
     - +12.4 / +205.8 / +262.2
   * - hold WNS SS / TT / FF (ps)
     - +20.2 / +14.9 / +7.7
     - +20.2 / +14.9 / +7.7
   * - power at SS, static drop
     - 54.03 mW, 2.15 %
     - 54.03 mW, 2.15 %

The moves cost 44 more rerouted nets, which leaves 17 of the ECO's target.
The four-state reset check, throughput, SLVT share, M8 and M9 shapes and the
utilisation of the L pass as in run 18.
