==============================================
Run 18: release 1.3, hold judged on the edit
==============================================

Run 16 missed the ECO's own target for resized cells: the hold step of
release 1.2's ECO judged every register input at its 10 ps margin and swapped
16 cells of release 1.2 to RVT on paths that the ECO did not touch. The
review's fix for finding 15 asks for that step on the new nets and scan links,
so ``flow/eco_errors_hold.tcl`` judges and repairs the inputs that the edit's
nets reach through combinational cells (the nets are written by the route as
``build/flow/errors/nets.txt``); the judging sessions before and after the step
still time the whole design. Run 18 (``make errors`` and
``make signoff-errors RECORD=1``, 10 threads, commit ``2487f23``) repeated run
16's edit, placement, scan joins and route, which ended clean again after the
router had named the ``align_significand[3]`` net once:

.. code-block:: text

   eco: 10825 inputs reached from the 1543 nets of the edit
   eco: hold FF shift apb_side/write_clear_dropped$_DFF_P_/D 3.86 ps, eco_53 OA21x2_ASAP7_75t_L to RVT
   eco: hold FF shift apb_side/write_clear_dropped$_DFF_P_/D 6.71 ps, eco_input_apb_pwdata_16 BUFx2_ASAP7_75t_L to RVT

The step swapped two of the ECO's own cells on the path from
``apb_pwdata[16]`` and no cell of release 1.2.

The sign-off command on ``signoff/micromesh_bounds_errors.toml``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed, 336 s
   PASS  rtl          6 of 6 items passed, 943 s
   PASS  slack        42 of 42 items passed, 432 s
   PASS  routing      6 of 6 items passed, 1197 s
   FAIL  goals        7 of 8 items passed, 0 s
           fail pending/cells_resized: nothing fails under the pending row micromesh_bounds_errors:goals:cells_resized: remove the row
   SIGNOFF FAIL micromesh_bounds_errors (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record

The frozen check gave 59 cells added, 25 removed, 0 resized, 0 moved and 189
nets rerouted. Setup is +12.3 / +205.8 / +262.0 ps in func and hold +20.2 /
+14.9 / +7.7 ps at SS / TT / FF; the port registers stand 40.5 ps from their
mean clock arrival (limit 45.5 ps); power is 54.03 mW and the drop 2.15 %. The
pending row of run 16's resize miss was removed after this run, and a whole
run of the sign-off command on the same build then gave:

.. code-block:: text

   SIGNOFF PASS micromesh_bounds_errors: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks gave the same results as in run 16: the four-state reset check, throughput,
SLVT share, M8 and M9 shapes and the utilisation of the L pass, and the scan
shift check fails on the balance of the ``clk`` chains.

The scan chains stay as in run 16 (``clk`` chains 947 to 950), since joining
the shortest chains made the route fail (run 17). The ``--release`` run of the
ECO configuration was not made.

The scan shift check of commit ``1527a24``, which shifts every chain whose
only fault is the balance, was run again on this run's final netlist
(``scripts/scan_shift.py`` with ``--register`` for the five new registers).
All 16 chains shifted and passed (55 registers on ``apb_clk``, 947 to 950 on ``clk``), and
the check failed on the balance alone:

.. code-block:: text

   chain  1  clk        947  pass (inverting, 91 buffers, 0 inverters)
   chain 12  clk        950  pass (true, 51 buffers, 0 inverters)
   FAIL balance: clk chains run from 947 to 950 registers, more than one apart
   register apb_side/held_clear_dropped$_DFFE_PP_: chain 0, stage 18 of 55 from scan_in
   register apb_side/held_clear_malformed$_DFFE_PP_: chain 0, stage 28 of 55 from scan_in
   register apb_side/write_clear_dropped$_DFF_P_: chain 0, stage 27 of 55 from scan_in
   register core_side/clear_dropped$_SDFF_PP0_: chain 12, stage 42 of 950 from scan_in
   register core_side/clear_malformed$_SDFF_PP0_: chain 12, stage 49 of 950 from scan_in
   SCAN SHIFT FAIL
