==================================
Run 07: stages rerun on content
==================================

The flow used to decide by file dates. ORFS rebuilt a result when any of its
prerequisites was newer, the wrapper cleared stages through touch-stamps on the
hooks, and a step that failed or was stopped could leave a log or a partial
result behind. A fresh checkout gives every file a new date, so a restored
``build/`` was either rebuilt in full or, with the dates the other way round,
reused while stale.

Each stage now keeps a key, a SHA-256 over the content of its inputs, its
command line and the key of the stage before (Physical design flow, section
Stage keys). A stage whose key matches and whose results exist is skipped
without calling ORFS, and the key is written only after the results are.
Global placement became a stage of its own, so that continuous integration can
stop there. ``FLOW_CORES`` defaults to 10, the count of the sign-off runs from run 08 on, because
placement repeats exactly only at one thread count.

Demonstration
=============

The flow was run through placement at ``FLOW_CORES=6`` in a build folder of
its own, on a machine shared with other jobs.

.. list-table::
   :header-rows: 1

   * - step
     - stages run (min:s)
     - skipped
     - make (min:s)
   * - 1, empty build
     - synth 4:54, floorplan 0:46, global-place 9:44, place 4:04
     -
     - 19:30
   * - 2, every input touched
     - none
     - all four
     - 0:01.4
   * - 3, blank line added to ``flow/scan_stitch.tcl``
     - place 3:47
     - synth, floorplan, global-place
     - 3:49
   * - 4, line restored, comment added to ``flow/pdn.tcl``, make stopped
       one minute into global placement
     - floorplan 0:54, global-place (stopped)
     - synth
     - about 2 min
   * - 5, make again
     - global-place 9:58, place 3:51
     - synth, floorplan
     - 13:51
   * - 6, comment removed
     - floorplan 0:46, global-place 10:39, place 4:41
     - synth
     - 16:08
   * - 7, make again
     - none
     - all four
     - 0:02.1

Step 2 touched every file of the checkout and of the platform copy:

::

   stage synth: unchanged, key fe9492d34f41, skipped
   stage floorplan: unchanged, key 44dd417719c7, skipped
   stage global-place: unchanged, key fb78f5a165bd, skipped
   stage place: unchanged, key d1d4fa81e4ce, skipped

Step 3 reran placement alone:

::

   stage global-place: unchanged, key fb78f5a165bd, skipped
   stage place: runs, changed flow/scan_stitch.tcl
   stage place: finished in 3:47, key d98ee8980364

Steps 4 and 5, where the process group of make was stopped with SIGTERM:

::

   stage floorplan: runs, changed flow/pdn.tcl
   stage floorplan: finished in 0:54, key 8e2989eaaccf
   stage global-place: runs, no key (not run, failed, stopped or cleared by an earlier stage)
   make: *** [flow/flow.mk:60: global-place] Terminated

   stage synth: unchanged, key fe9492d34f41, skipped
   stage floorplan: unchanged, key 8e2989eaaccf, skipped
   stage global-place: runs, no key (not run, failed, stopped or cleared by an earlier stage)
   stage global-place: finished in 9:58, key 62b8c6db6daa
   stage place: runs, no key (not run, failed, stopped or cleared by an earlier stage)

The stopped stage left ``3_1_place_gp_skip_io.odb``, ``3_2_place_iop.odb`` and
``3_3_place_gp.log``, since ORFS moves a step's log into place however the step
ends. It left no key, so step 5 repeated the whole stage. After step 6 the
keys were those of step 1 again, because they follow content and not history.
Placement repeated exactly. ORFS logged the same SHA-1 prefix for
``3_3_place_gp.odb`` in steps 1, 5 and 6 and for ``3_5_place_dp.odb`` in steps
1, 3, 5 and 6.

.. list-table:: Before and after
   :header-rows: 1

   * - event
     - dates and stamps
     - content keys
   * - every input touched
     - synthesis to placement again (ORFS with ``-n`` lists every step from
       ``do-yosys-canonicalize`` to ``do-3_place.sdc``), about 20 min
     - nothing, 1.4 s
   * - placement hook changed
     - ``place.stamp`` cleared global placement too, about 14 min
     - resizing, detailed placement and scan chains, 3:47
   * - stage stopped or failed
     - ORFS resumes after the last result it finds, and the step's log is
       left in place (``6_report.log`` is the target of ORFS's finish)
     - the stage runs again from its start
   * - restored ``build/`` on a fresh checkout
     - everything again, or stale results kept, by date order
     - kept wherever content matches

The figures for dates and stamps come from the old rules and a dry run, not
from a rerun.

The demonstration came before two later changes, each of which changed every
key once. The supply hook of the next section changed ``flow/config.mk``. The
platform copy had been an input of synthesis, but its KLayout technology holds
its own absolute path, so the first CI trial below got another synthesis key in
another folder. ``scripts/make_platform.py`` and the kit are keyed instead now,
and the second trial got the same keys as the build folder above. With both
changes the flow ran through placement again (20:53), and after every input
was touched once more all four stages were skipped (1.5 s).

Continuous integration at global placement
==========================================

``make test`` now runs the flow through global placement, and the floorplan
check and ``signoff run --early`` read ``3_3_place_gp.odb``. ``.ci/run`` runs
make with four jobs, so that the model self-test and the bench, coverage and
mutant checks run beside synthesis and placement, and sets ``FLOW_CORES`` to
the cores that CI is given.

On the globally placed database the floorplan check first failed:

::

   check_floorplan: FAIL instance output_side/place13900 enters the notch
   check_floorplan: FAIL 10910 supply pins not on their supply net, such as ['arithmetic/corners/place14008/VDD', ...]
   check_floorplan: FAIL (76 violations)

Both come from cells that global placement adds after the floorplan's
``global_connect``: the buffers that timing-driven placement keeps from its
repair, and the port buffers. Their supply pins were connected only after
detailed placement, by the ``global_connect`` in ``flow/scan_stitch.tcl``, and
75 of them lay up to 17.7 um inside the notch before legalisation.
``flow/supply_connect.tcl`` now connects them at the end of global placement,
and at that stage the check holds only fixed instances (macros and taps) out of
the notch. Its self-test moves a tap into the notch there. The placer's figures
did not move with the hook (final global HPWL 612,460 um, legalised HPWL
627,940 um in both runs), and the placed database still passes the check with
16 chains; cell positions were not compared one by one.

::

   check_floorplan: note: cells are not legalised at global placement, so only fixed instances are held out of the notch
   check_floorplan: PASS (0 violations)
   selftest: supply pin left open: caught (1 supply pins not on their supply net, such as ['output_side/bank_part\\[0\\].half_part\\[0\\].ram/macro/VDD'])
   selftest: cell in the notch: caught (instance PHY_EDGE_ROW_168_5_Right_2672 enters the notch)
   selftest: PASS (0 faults missed)

``signoff run --early`` accepts the globally placed database:

::

   PASS  placement    2 of 2 items passed, 25 s
           note: only taps were judged, by the rows and by the 128473 of 129414 cells that lie on one
   PASS  exceptions   3 of 3 items passed, 127 s
   PASS  constrained  19 of 19 items passed, 128 s
   PASS  sdc          21 of 21 items passed, 128 s

Two CI trials ran the real ``.ci/run`` on a fresh clone, with an empty
``HOME``, on six cores of the shared machine (``FLOW_CORES=6``). Trial 1 ran
before the platform was keyed by its script and trial 2 on the final flow.

.. list-table::
   :header-rows: 1

   * - part
     - before (commit ``c4e63eb``)
     - trial 1 (min:s)
     - trial 2 (min:s)
   * - lock, design, bench, coverage, mutants
     - in series
     - about 6, beside synthesis
     - about 6, beside synthesis
   * - synthesis
     -
     - 6:12
     - 5:58
   * - floorplan
     -
     - 1:04
     - 1:03
   * - global placement
     -
     - 12:01
     - 12:04
   * - floorplan check, self-test and early run, side by side
     -
     - 2:28
     - 2:18
   * - whole run
     - 1,903 s
     - 1,305 s
     - 1,283 s

Both trials passed. The aim of 20 minutes was not reached on six cores. The
path that bounds the run is synthesis, which is a single Yosys thread, global
placement, which kept fewer than three of its six threads busy on average, and
the early run of about two minutes after it. Together they took between 18 and
22 minutes in these runs, and the bench and mutants are off that path. At the
12 threads of run 06 the same path would be about 15 minutes (4:04, 0:35 and
7:48 there), but CI was not timed on 12 cores.

Not checked
===========

* The stages from the clock tree on, the ``eco`` variant included, are keyed
  in the same way but were not run, so their keys and results lists have not
  been exercised. Their ORFS targets were listed with ``make -n`` only.
* The hand-off views still follow file dates.
* With the chains unstitched at global placement, ``signoff run --early`` does
  not judge whether an exception matches a path, and the floorplan check does
  not judge the chains or where the standard cells lie. The full sign-off
  covers these through legal placement, the scan-shift check and the
  exceptions check.
