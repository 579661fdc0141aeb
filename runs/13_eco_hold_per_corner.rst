========================================
Run 13: ECO hold, one corner at a time
========================================

Run 13 checked the new hold step of the ECO (Physical design flow, section
ECO) on a copy of the run 12 build of release 1.1. Only the ECO stage ran,
with ``make -o finish eco FLOW_CORES=3``, so that the stages before it kept
their ten-thread keys. Sign-off, the views and the own checks were not run on
the result.

Cause
=====

Release 1.1 signed off with +2.4 ps of hold at FF and +2.6 ps at SS, both at
the head of a scan chain (``scan_in[9]`` and ``scan_in[5]``), although the
ECO's hold step had stopped at its 10 ps margin. The step judged hold in one
session with the slow and fast corners loaded, where the SDC places the port
delays at the register nearest the mean clock arrival of both corners.
Sign-off loads one corner at a time and so times the ports from another
register. In the ECO's session the release database read::

   worst slack min 10.40

and in a session of its own at FF, with the new step's script::

   eco: short 2.92 ps FF func front/decoder/values[297]$_DFF_P_/SI

Fix
===

``flow/eco_hold.tcl`` loads one corner and one mode per session, reads the
corner's SPEF with ``read_spef -corner`` and the mode's own SDC, and lists the
inputs under the margin. The SS func session then repairs every input listed
in the round. The step runs up to three rounds, the last of which only
judges.

The first trial showed func and shift apart by up to 6 ps at FF, where
sign-off reads them alike. In shift the report found no path to
``values[296]``'s SI pin, and ``report_disabled_edges`` gave::

   decode_gate/icg CLK GCLK constant SE=1

With SE held at 1, the condition ``(ENA) + (!ENA * SE)`` of the clock gate's
fall arc is true, and OpenSTA then turns off the unconditional arc that carries
the rising edge. Every register behind a clock gate was unclocked in shift, and
``at_mean_arrival`` chose its reference register among the others. The trial
swapped 198 cells, most of them for shift margins that did not exist.
``flow/eco_liberty.py`` now writes copies of the sequential libraries without
that condition, and the same input then reads 3.23 ps in both modes.

Results
=======

The ECO's setup step swapped 65 cells to SLVT, as in run 12. The hold step
swapped 54 cells to RVT in round 1 and 8 in round 2, among them ten of the
``scan_in`` buffers and four hold buffers in front of them. Figures are worst
slacks in ps from the step's own sessions, before the hold repair (round 1)
and after it (round 3), beside release 1.1's sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1, sign-off
     - run 13, before hold repair
     - run 13, after
   * - hold func SS / TT / FF
     - +2.6 / +6.6 / +2.4
     - +1.31 / +0.67 / -1.90
     - +15.51 / +9.93 / +3.23
   * - hold shift SS / TT / FF
     - +2.6 / +6.6 / +2.4
     - +1.31 / +0.67 / -1.90
     - +15.51 / +9.93 / +3.23
   * - setup func SS / TT / FF
     - +13.7 / +191.1 / +254.2
     - +6.94 / +186.96 / +250.26
     - +6.94 / +186.96 / +250.26
   * - setup shift SS / TT / FF
     - +7,457 / +7,602 / +7,665
     - +7,453 / +7,598 / +7,661
     - +7,453 / +7,598 / +7,661
   * - inputs under 10 ps, func SS / TT / FF
     -
     - 7 / 8 / 52
     - 0 / 1 / 6
   * - cells swapped to RVT for hold
     - 13
     - 62 in all
     -

Setup did not move, since every swap kept 60 ps of setup slack at SS. The
step's sessions use the final report's extraction, which reads about 0.5 ps
more hold at the chain heads than sign-off's own extraction (+2.92 ps against
+2.4 ps on release 1.1).

Still short
===========

Six chain heads stay under the margin at FF in both modes. The SS func session
was run once more by hand with repair on a copy of the result, as a fourth
round would run it::

   eco: hold FF shift front/decoder/values[296]$_DFF_P_/SI 3.23 ps, 6.77 ps short of the margin, nothing to slow: port scan_in[8] reached, every cell on the way is RVT
   eco: 6 inputs under the margin at some corner, 2 cells swapped to RVT, 4 left as they are

``ECO_HOLD_ROUNDS=4`` would therefore slow two more hold buffers
(``hold23125`` and ``hold21897``). The other four chain heads (``scan_in[7]``,
``[8]``, ``[9]`` and ``[10]``, +3.23 to +8.83 ps) are RVT from the port on.
The worst path runs from ``scan_in[8]`` through ``hold23851`` and
``scan_in_buffer_8``, both RVT already, so no swap is left. A further BUFx2
(11 to 12 ps at FF as RVT) in front of the SI pin would need a free site
beside the buffer, a new net and an incremental route of both nets, with the
fill taken out and put back. The ECO does none of that.

Stage keys
==========

``flow/stage.py`` now leaves the write time of a GDS or SPEF input out of its
key. A keyed step with the views' GDS and SPEF as inputs and ``sha256sum`` as
its command was run on copies of the two files::

   == GDS rewritten with a new time
   153 BGNLIB/BGNSTR records given a new time
   stage views-demo: unchanged, key 3d76617f0f9c, skipped
   == SPEF rewritten with a new time
   stage views-demo: unchanged, key 3d76617f0f9c, skipped
   == one byte changed in the GDS
   stage views-demo: runs, changed build/eco_trial/keys_demo/micromesh_bounds.gds
   == one byte changed in the SPEF
   stage views-demo: runs, changed build/eco_trial/keys_demo/micromesh_bounds.spef

``make stage-key-selftest`` passed, and a copy of ``flow/stage.py`` that keys
the BGNLIB dates alone made it fail. The normalised key of the 217 MB GDS takes
6.8 s against 0.2 s for the plain one. The keys in ``build/views/run/keys``
were written with the plain digest, so the first ``make views`` after this
change runs every step that reads the GDS or SPEF once.

Not checked
===========

- ``signoff run`` on the new ECO result, so the sign-off hold at each corner is
  not known.
- The views and the own checks on the new ECO result.
- The views' shift models and SDC are written with the kit's sequential
  libraries, so they may hold the same clock-gate gap in shift.

``make slvt-share`` on the result passed (``SLVT 0.05% of 137,884 cells``).
