==============================================
Run 22: release run after the fresh-process route
==============================================

Runs 17 and 20 showed that the ECO's router, called again in the same process
after a stop on a pin without an access point (DRT-1231), can start from a
worse state and not converge, while a fresh process with the stuck nets taken
off up front routed run 20's database clean. The ECO's route stage now runs
each attempt as a process of its own from release 1.2's database, lists the
net of each stop in ``build/flow/errors/stuck.txt``, and takes the wires of
every listed net off before the next attempt's route (commit ``123d7c3``).

Run 22 ran ``make errors`` at 10 threads on a copy of run 19's build (release
1.2's stages of run 15 and the ECO's synthesis and patch, all skipped on their
content keys), then ``signoff run signoff/micromesh_bounds_errors.toml
--release`` and ``make own-checks-errors`` at commit ``5314565``. The first
attempt stopped on ``net18614`` as always; the second routed clean, through the
same sequence of violations as run 19's second call (373, 87, 89, 1, 0):

.. code-block:: text

   eco_errors: detailed route stopped: DRT-1231
   eco_errors: net18614 listed for the next attempt
   eco_errors: wires of net18614 taken off, as an earlier attempt stopped on it
   eco_errors: router violations: 0 on the edit's nets and cells, 0 elsewhere

The routed database, the final database, netlist, DEF without its date line and
SPEF are byte for byte run 19's, and every view of ``build/views_errors``
skipped on its content key. Release 1.3's database is therefore the one that
runs 19 and 21 judged.

The sign-off command with ``--release`` took 1,504 s beside the ECO's
sign-off on the rebuilt database (run 23). Every figure of its report equals
run 21's but the RTL simulation time:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 217 s
   PASS  frozen       7 of 7 items passed, 339 s
   PASS  electrical   13 of 13 items passed, 487 s
   PASS  slack        42 of 42 items passed, 495 s
   PASS  drc          3 of 3 items passed, 1491 s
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

``make own-checks-errors`` on this database shifted every chain:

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

The views in ``build/views_errors`` are run 19's, which every view step kept
on its content key, and the APB arcs in the integration notes come from their
func models.
