==================================================
Run 23: the ECO on the rebuilt release 1.2 database
==================================================

Run 23 made the ECO again in the clean-checkout build of run 20, whose release
1.2 stages skipped on their content keys, after the route's change of run 22:
``make errors`` and ``make signoff-errors RECORD=1`` at 10 threads, commit
``5314565``. The route needed three processes. Each stop listed its net, and
the third attempt, with both nets taken off before the route, routed clean as
the trial of run 20 had (399, 120, 94 and 0 violations, 167 nets routed):

.. code-block:: text

   eco_errors: detailed route stopped: DRT-1231
   eco_errors: net18614 listed for the next attempt
   eco_errors: wires of net18614 taken off, as an earlier attempt stopped on it
   eco_errors: detailed route stopped: DRT-1231
   eco_errors: net18675 listed for the next attempt
   eco_errors: wires of net18614 taken off, as an earlier attempt stopped on it
   eco_errors: wires of net18675 taken off, as an earlier attempt stopped on it
   eco_errors: router violations: 0 on the edit's nets and cells, 0 elsewhere

The hold step swapped the ECO's ``eco_53`` and its port buffer on the path from
``apb_pwdata[16]`` to RVT, and no cell of release 1.2. The sign-off command
passed everything but the slew of the 100-load net, which the ECO takes over
from the rebuilt release 1.2 unchanged:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 390 s
   FAIL  electrical   7 of 13 items passed, 545 s
           fail slew/func/SS: 46 pins over; worst front/scheduler/_09160_/A1 0.3691 ns (at most 0.32), front/scheduler/_09159_/A 0.3691 ns (at most 0.32)
           fail slew/func/FF: 54 pins over; worst front/scheduler/_09160_/A1 0.3995 ns (at most 0.32), front/scheduler/_09159_/A 0.3995 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 559 s
   PASS  drc          3 of 3 items passed, 1476 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF FAIL micromesh_bounds_errors (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 22 (release, on run 15)
     - run 23 (on run 20)
   * - cells added, removed, resized, moved
     - 59, 25, 0, 0
     - 59, 25, 0, 0
   * - nets rerouted (target 250)
     - 233
     - 240
   * - setup WNS func SS / TT / FF (ps)
     - +12.4 / +205.8 / +262.2
     - +12.2 / +205.8 / +262.1
   * - hold WNS SS / TT / FF (ps)
     - +20.2 / +14.9 / +7.7
     - +20.3 / +14.9 / +7.7
   * - port registers from the mean clock arrival (ps)
     - 40.5
     - 40.8
   * - power at SS, static drop
     - 54.03 mW, 2.15 %
     - 54.04 mW, 2.15 %
   * - worst slew at SS / TT / FF (ps, limit 320)
     - 301 / 303 / 319
     - 369 / 376 / 400

The own checks on this database all pass: four-state reset, throughput 1,530,
scan shift through all 16 chains (55 and 15 times 948 registers, the new
registers at the same stages as in run 22), SLVT 0.16 %, no M8 or M9 shapes,
53.3 % of the L. ``make signoff-errors`` therefore exited with the sign-off
command's failure.

Together, runs 20 and 23 are the clean-checkout run of release 1.3 at commit
``5314565``: both configurations fail on the slew of release 1.2's 100-load
net alone (``rebuild_release_1_2``), and every other check and own check
passes.
