========================================
Run 20: release 1.3 from a clean checkout
========================================

Run 20 is the rebuild of releases 1.2 and 1.3 from a clean checkout. A clone
of commit ``4c1707d`` with the lock beside it and an empty ``build/`` ran
``make eco FLOW_CORES=10`` (release 1.2 from synthesis to its ECO stage). The
clone was then brought to ``2d1beae``, which changes none of release 1.2's
inputs, and ``make signoff RECORD=1 FLOW_CORES=10`` skipped every release 1.2
stage on its content key, wrote the views, ran the sign-off command and the own
checks on release 1.2, and went on to the ECO. It ended after 3,589 s on a
failed ECO route. Release 1.2's flow, its ECO stage included, took 80
minutes beside other runs.

Release 1.2 does not repeat run 15
==================================

Every database up to the clock tree is run 15's byte for byte, the
synthesised netlist differs only in the source paths of its attributes, and
the routed netlist before the ECO stage is the same. Global
routing printed the same log, line for line (overflow, wire length, repair),
but its guides differ in 21 of their lines, and the detailed routes then differ
throughout the die. The release 1.2 ECO read the new routes' parasitics and
swapped 157 cells to SLVT for setup, against 66 in run 15, and the slew of the
net that its slew rule swaps went from 326.1 ps to 407.8 ps in its reading:

.. code-block:: text

   run 15:  eco: slew 326.1 ps on front/scheduler/net17758, front/scheduler/place17759 BUFx10_ASAP7_75t_L to SLVT
   run 20:  eco: slew 407.8 ps on front/scheduler/net17758, front/scheduler/place17759 BUFx10_ASAP7_75t_L to SLVT

That net drives 100 loads from one BUFx10 over about 90 um. Its wire moved to
the resistive lower layers:

.. list-table:: ``front/scheduler/net17758`` in the final DEF (um)
   :header-rows: 1

   * - run
     - M2
     - M3
     - M4
     - M5
   * - 15
     - 20.7
     - 36.7
     - 26.7
     - 2.6
   * - 20
     - 28.6
     - 41.2
     - 17.7
     - 2.6

The sign-off command on ``signoff/micromesh_bounds.toml``:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 464 s
           fail slew/func/SS: 46 pins over; worst front/scheduler/_09160_/A1 0.3701 ns (at most 0.32), front/scheduler/_09159_/A 0.3701 ns (at most 0.32)
           fail slew/func/TT: 50 pins over; worst front/scheduler/_09160_/A1 0.3771 ns (at most 0.32), front/scheduler/_09159_/A 0.3771 ns (at most 0.32)
           fail slew/func/FF: 54 pins over; worst front/scheduler/_09160_/A1 0.4004 ns (at most 0.32), front/scheduler/_09159_/A 0.4004 ns (at most 0.32)
   SIGNOFF FAIL micromesh_bounds (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Run 15 read 302, 303 and 319 ps on the same net, so release 1.2 had 1 ps of
slew margin at FF. A larger driver does not mend it: timed on run 20's
database with its SPEF, the worst load's slew at SS is 375 ps with the BUFx10,
368 ps with a BUFx12f, 359 ps with a BUFx16f and 351 ps with a BUFx24, since
the wire sets it. The cure is to split the net at its cause, which changes
release 1.2's netlist and stays open (``rebuild_release_1_2`` in
``signoff/pending``). Every other check passed, and so did the own checks of
release 1.2 (four-state reset, throughput 1,530, root latency 36, scan shift
through all 16 chains, SLVT 0.13 %, no M8 or M9 shapes, 53.3 % of the L).

The ``runs/signoff.csv`` that the run wrote differs from the committed one in
four of release 1.2's 17 figures, all from the new routes:

.. list-table::
   :header-rows: 1

   * - figure
     - run 15 (committed)
     - run 20
   * - hold slack (ns)
     - 0.008914
     - 0.008967
   * - setup slack (ns)
     - 0.011618
     - 0.011897
   * - power (mW)
     - 54.02
     - 54.0339
   * - wire length (um)
     - 738,593
     - 738,540

It was not committed, since the release's databases are run 15's.

The ECO on the rebuilt database
===============================

The ECO's synthesis and functional patch came out as in run 19 (the patch file
is the same byte for byte), and the edit and the scan balance made the same 15
moves into 948-register chains. The router stopped on a pin without an access
point twice, first on the ``align_significand[3]`` net as in every ECO route,
then on the SE pin of ``block_low[1][85]`` (``net18675``) in the first
iteration of its second call. Its third call started from 676 violations and
ended with 277:

.. code-block:: text

   eco_errors: detailed route stopped: DRT-1231
   eco_errors: wires of net18614 taken off for another route
   eco_errors: detailed route stopped: DRT-1231
   eco_errors: wires of net18675 taken off for another route
   eco_errors: router violations: 213 on the edit's nets and cells, 64 elsewhere

Of the 277, 63 lie on the 23 clock nets with the tree's non-default rule,
mostly against the rails on M1 and M2, and the rest are shorts and spacing on
M2 to M4 around the new cells and on nets near them. It is the failure of run
17, where a second stop led to a third call that did not converge. The ECO
stopped there, and its sign-off did not run (``rebuild_eco_route`` in
``signoff/pending``).

To tell the router's state from the layout, the route was made again on this
database with a copy of ``flow/eco_errors.py`` (commit ``c0b7132``) changed in
two ways: a list of nets whose wires are taken off before the route, and one
call of the router for each process, so that every attempt starts from the
edited database as written. With ``net18614`` listed, the router stopped on
``net18675`` again. With both listed, a fresh process routed clean in four
iterations (399, 120, 94 and 0 violations), with 167 nets routed. The stuck
pins are therefore not the cause. A call of the router that follows a stopped
call in the same process starts from a worse state, as in run 17, where the
third call also started from more violations than the second. The ECO's route
now runs each attempt in a process of its own, with the nets of every earlier
stop taken off (runs 22 and 23).
