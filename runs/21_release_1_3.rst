===================================
Run 21: release run of release 1.3
===================================

Run 21 is the release run of release 1.3: ``signoff run
signoff/micromesh_bounds_errors.toml --release`` at commit ``c0b7132``, on
release 1.2's databases of run 15 and the ECO's databases and views of run 19.
Every stage of that build skips on its content key at ``c0b7132``, so the
build is what the commit describes. The rebuild from a clean checkout (run 20)
did not repeat run 15's routes and missed release 1.2's slew limit, so this is
the best routed database. The run took 2,427 s beside a rebuild on ten other
cores.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 359 s
   PASS  equiv        6 of 6 items passed, 398 s
   PASS  electrical   13 of 13 items passed, 574 s
   PASS  slack        42 of 42 items passed, 584 s
   PASS  drc          3 of 3 items passed, 2415 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS micromesh_bounds_errors: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check against release 1.2's ``eco/6_final.odb``:

.. code-block:: text

   pass ports 0 changes
   pass pins 0 changes
   pass pin_order 0 changes
   pass outline 0 changes
   pass placement 0 changes          (frozen.except allows 25 changes)
   pass clock_tree 0 changes         (frozen.except allows 5 changes)
   pass listed 0 frozen.except names that match no change
   cells_added 59, cells_removed 25, cells_resized 0, cells_moved 0, nets_rerouted 233

The equivalence check of the routed netlist against the patched RTL's
synthesis, with ``scan_en`` at 0:

.. code-block:: text

   pass outputs 293 of 293 outputs proved equal to the synthesised netlist
   pass registers 14284 of 14284 registers' next states proved equal to the synthesised netlist
   pass clocks 14283 of 14283 registers' clocks and edges proved equal to the synthesised netlist
   pass resets 14283 of 14283 registers' resets and sets proved equal to the synthesised netlist
   pass macros 1576 of 1576 macro inputs proved equal to the synthesised netlist

The record check compared 19 figures with ``runs/signoff.csv``, which holds run
18's figures for the ECO (setup 12.371 against 12.346 ps, hold 7.716 against
7.719 ps, power 54.027 against 54.028 mW, wire length 739,254 against
739,325 um).

Scan chains
===========

The scan shift check on this database (run 19's own checks) shifted every
chain:

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - registers
     - polarity, buffers
     - result
   * - 0
     - ``apb_clk``
     - 55
     - inverting, 3
     - pass
   * - 1 to 4
     - ``clk``
     - 948
     - true, 91 / 91 / 93 / 88
     - pass
   * - 5 to 8
     - ``clk``
     - 948
     - true, 114 / 133 / 118 / 139
     - pass
   * - 9 to 12
     - ``clk``
     - 948
     - true, 147 / 131 / 66 / 51
     - pass
   * - 13 to 15
     - ``clk``
     - 948
     - true, 63 / 83 / 80
     - pass

.. list-table:: The new registers
   :header-rows: 1

   * - register
     - chain
     - stage from ``scan_in``
   * - ``apb_side/held_clear_dropped``
     - 0
     - 18 of 55
   * - ``apb_side/write_clear_dropped``
     - 0
     - 27 of 55
   * - ``apb_side/held_clear_malformed``
     - 0
     - 28 of 55
   * - ``core_side/clear_dropped``
     - 12
     - 42 of 948
   * - ``core_side/clear_malformed``
     - 12
     - 49 of 948

The other own checks on this database pass: four-state reset, throughput
1,530, SLVT 0.08 %, no M8 or M9 shapes, 53.3 % of the L.

.. image:: img/eco_run19.png

The picture marks the ECO's 59 cells in red on this database. It is the same
as run 16's, since the cells stand where run 16 placed them and the scan moves
move no cell.

Hand-off views
==============

``make signoff-errors`` wrote the views of this database into
``build/views_errors`` in run 19. The APB arcs in the integration notes come
from its func models.

The ECO's route changed after this run (run 22), so the release run was made
again at the new commit on the same database.
