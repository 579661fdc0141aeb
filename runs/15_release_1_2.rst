===========================
Run 15: sign-off and 1.2
===========================

Run 15 is the release run of release 1.2. A clean clone of commit
``e0d640a`` ran ``make signoff RECORD=1 FLOW_CORES=10`` with an empty
``build/``, from synthesis on. Detailed routing ended with no violation and
global routing with no overflow.

.. image:: img/route_run15.png

Two misses of the first pass
============================

The views step stopped on its own shift SDC check: two copies of a corner
generator gate that the reset alone enables are reached in shift only from
``rst_n``, through the synchroniser's test-mode bypass, and ``check_setup``
listed their ENA pins as unconstrained. The path is bounded by the shift
SDC's ``set_max_delay`` from the reset ports. The check now counts such an
endpoint as constrained when every startpoint is a bounded port (``1dd9cfd``),
and fails on the same pins when the bound is taken out.

The sign-off command, run by hand on the same build, then gave::

   SIGNOFF FAIL micromesh_bounds (not signed off): 27 passed; failed: electrical
   fail slew/func/FF: 10 pins over; worst front/scheduler/_09207_/A 0.3222 ns (at most 0.32)

All ten pins hang on one BUFx10 with 100 loads. The ECO now gives the LVT
driver of any net of 16 or more loads that reads over 288 ps its SLVT twin
(``4c5d205``). On this database that swapped the BUFx10 (326 ps in the ECO's
reading) and one OR2x2 in the offset unit (291 ps). The scan shift check also
stopped, since it had no model for the ICGx2 and ICGx4 leaf gates. Only the
ECO stage and the views ran again, and the sign-off command gave::

   SIGNOFF PASS micromesh_bounds: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run ... --release`` on the same build gave::

   SIGNOFF PASS micromesh_bounds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the record check at 19 of 19 against the ``runs/signoff.csv`` that the
passing run had just written. A first try of it, started beside that run and
the views, was killed after five minutes when the machine ran short of memory,
and was started again alone. ``--record`` wrote ``runs/signoff.csv`` again. Eight of its 17 figures moved
from release 1.1 (cell area, excepted and timed endpoints, hold and setup
slack, power, cells after synthesis, wire length).

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - run 12 (1.1)
     - run 15 (1.2)
   * - power at SS, workload
     - 64.47 mW
     - 54.02 mW
   * - of which clock network / sequential / combinational / SRAMs / leakage
     - 12.87 / 16.42 / 17.56 / 17.63 / 1.45 mW
     - 7.69 / 12.08 / 16.63 / 17.63 / 1.32 mW
   * - cells after synthesis, without buffers and ties
     - 132,115, 121,867
     - 120,979, 112,215
   * - cells placed, standard-cell area
     - 137,884, 17,744 um2
     - 122,529, 16,564 um2
   * - hold buffers, flow logs (cells named hold in the database)
     - 7,731 (7,731)
     - 1,714 (3,322)
   * - setup WNS func SS / TT / FF
     - +13.7 / +191.1 / +254.2 ps
     - +11.6 / +203.5 / +266.0 ps
   * - hold WNS SS / TT / FF
     - +2.6 / +6.6 / +2.4 ps
     - +21.1 / +14.9 / +8.9 ps
   * - setup WNS shift SS / TT / FF
     - +7,457 / +7,602 / +7,665 ps
     - +7,463 / +7,615 / +7,683 ps
   * - clock latency at SS, skew, port registers from the mean
     - 346 ps, 43.8 ps, 15.5 ps
     - 326 ps, 99.7 ps, 39.1 ps (limit 45.5)
   * - register clock-pin slew at TT
     - 19.9 ps
     - 38.0 ps (limit 60)
   * - static drop VDD / VSS
     - 2.42 % / 2.39 %
     - 2.15 % / 2.04 %
   * - coverage, mutants
     - 99.6 / 97.7 %, 28 of 30
     - 99.6 / 97.7 %, 28 of 30

The gated registers are clocked one gate delay after the free ones on the
same leaf, so the skew and the port registers' spread grew. The port budget
keeps 6.4 ps, the thinnest clock margin of the release. Hold moved off the scan
inputs: the ECO's hold step, judged one corner and mode at a time, left no
register or SRAM input under 10 ps at SS or TT.

.. image:: img/drop_vdd_run15.png

Power split
===========

.. list-table:: Power at SS, workload, ``make power-split`` (mW)
   :header-rows: 1

   * - class
     - run 12 (1.1)
     - run 15 (1.2)
   * - clock tree
     - 12.80
     - 6.84
   * - clock gates
     - 0.00
     - 0.79
   * - register clock pins
     - 13.52
     - 9.08
   * - register data
     - 2.56
     - 2.64
   * - combinational, without hold buffers
     - 16.11
     - 15.60
   * - hold buffers
     - 0.40
     - 0.13
   * - leakage
     - 1.45
     - 1.32
   * - SRAMs (as the specification estimates them)
     - 17.63
     - 17.63
   * - total
     - 64.47
     - 54.02

13,191 of 14,278 registers sit behind a clock gate. The hold repair inserted
1,714 hold cells by the flow logs (1,554 at the tree, 160 at global routing),
while the split finds 3,322 cells named ``hold<N>`` in the final database
(1,321 on scan links, 1,230 at D inputs, 374 at SRAM inputs); the gap between
the two counts was not looked into. Either count is under half of release
1.1's 7,731.

Later count (``make hold-count``, ``scripts/hold_count.py``, on this run's
databases): the final database holds 3,322 hold buffers, 3,162 from the hold
pass after the clock tree and 160 from global routing. The tree's log reports
1,554 because OpenROAD sets its buffer count to zero when it takes back a trial
buffer, which happened once (``hold20563`` is missing from the numbering, and
the table's Buffers column falls from 1,604 to 4 at line 700 of
``4_1_cts.log``). The 3,322 is the figure to use.

Not checked
===========

The SRAM views are typical only, so the SRAM powers and the timing of their
paths stay estimates. The mutants check still lists the same two survivors.
The first sign-off pass read the same database as the passing run except for
the two ECO swaps.
