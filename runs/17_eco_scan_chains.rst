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
