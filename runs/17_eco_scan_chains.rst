=========================================
Run 17: ECO scan joins to the short chains
=========================================

Run 16 left the ``clk`` scan chains two registers apart (947 to 950), because
both new ``clk`` registers followed their nearest neighbour into chain 12, and
the own scan check requires the chains of a clock to stay within one register.
Run 17 (``make errors``, 10 threads, commit ``a22e12f``) walked every chain
from its scan input and joined each new register to the nearest member of a
shortest chain of its clock:

.. code-block:: text

   eco_errors: chains before the edit: 0:52 1:947 2:948 3:948 4:948 5:948 6:948 7:948 8:947 9:948 10:948 11:948 12:948 13:948 14:948 15:948
   core_side/clear_dropped$_SDFF_PP0_ ... chain 8 after front/scheduler/current_done$_SDFFCE_PP0P_ ... (57.62 um)
   core_side/clear_malformed$_SDFF_PP0_ ... chain 1 after front/input_side/have_beat1$_SDFFCE_PP0P_ ... (136.08 um)

The two scan links ran 58 um and 136 um across the input unit and the
scheduler. The router named ``align_significand[3]`` as in run 16, and then,
while it mended violations beside the edit, pin ``D`` of
``core_side/held_errors[23]``. After that net's wires were taken off, the third
route kept 83 violations through 64 iterations:

.. code-block:: text

   eco_errors: router violations: 14 on the edit's nets and cells, 69 elsewhere

The ECO stopped there. The scan joins went back to run 16's nearest
neighbour, so the chain balance stays an open item, and the hold step that
judges only the inputs reached from the edit's nets was kept for the next run.

Where the 83 violations lay
===========================

The route's own report was overwritten by run 18, so run 17's route was made
again with ``flow/eco_errors.py`` as it stood at ``a22e12f``, on the same
release 1.2 database and patch, at 10 threads, with the routed database written
before the stop. It repeated run 17 exactly: DRT-1231 on ``net18614`` (the SE
pin of ``align_significand[3]``), then on ``dropped_count[7]`` in the third
iteration of the second call, and then 83 violations, 14 on the edit's nets and
cells and 69 elsewhere. The third call of the router started from 401
violations, against 318 in the first iteration of the second call, and
reported 83 in each of the 42 iterations that it ran from iteration 3 on.

.. list-table::
   :header-rows: 1

   * - where
     - violations
     - layers and kind
   * - the 23 clock nets with the tree's non-default rule (``clk``, ``clk_regs``,
       ``clknet_0_*``, ``clknet_1_*``, ``delaynet_*_clk``, the roots behind the
       three gates of the RTL, ``apb_clk``) against the VDD and VSS rails
     - 64
     - metal spacing on M1 and M2 at the pins of the clock buffers, spread over
       the whole core
   * - the same clock nets against signal nets or a gate's pin
     - 5
     - metal spacing on M1 and M2
   * - beside the new registers ``core_side/clear_malformed`` (162 um, 48 um)
       and ``apb_side/held_clear_dropped`` (138 um, 12 um)
     - 14
     - shorts of the registers' M2 pins with neighbouring nets, end-of-line
       and corner spacing on M2 to M4

No violation lay on the 58 um and 136 um scan links themselves. The clock
nets were not part of the edit, but the router routes every net with a
non-default rule again in each call: comparing the wires net by net, all 23 of
them differ from release 1.2's in this route and in run 18's, which passed.
Run 18's router reached zero in its second call. Here the second call stopped
on DRT-1231 after two iterations, and the third call left the rerouted clock
trunk with spacing violations to the rails that its repair iterations did not
clear. The failure therefore came from a second stop of the router on a pin
without an access point, after the wires of one more untouched net were
taken off, rather than from the length of the new links. The crowded pins of
the new registers, each placed in filler two sites from its neighbours, added
the other 14.
