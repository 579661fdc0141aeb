===============================
Run 11: hold at the scan inputs
===============================

Run 11 was the first full run of the release 1.1 netlist and outline. It
started from a fresh clone of commit ``21af563`` with an empty ``build/`` and
ran ``make signoff RECORD=1`` at ``FLOW_CORES=10``. Every stage ran, detailed
routing ended with no violation, and the sign-off command gave::

   SIGNOFF FAIL micromesh_bounds (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both failures lie at the scan inputs::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[1]
   fail hold/func/SS: -0.005627 ns (at least 0), scan_in[1] to front/input_side/pin_valid$_DFF_P_/SI; 2 of 30004 endpoints miss
   fail hold/func/TT: -0.001411 ns (at least 0), scan_in[2] to front/decoder/capture_data[10]$_DFF_P_/SI; 1 of 30004 endpoints miss
   fail hold/func/FF: -0.002996 ns (at least 0), scan_in[2] to front/decoder/capture_data[10]$_DFF_P_/SI; 1 of 30004 endpoints miss

Shift failed the same way, since these paths are the same in both modes.

Cause
=====

The scan stitch connected the first register of each chain to the
``scan_in`` port's own net. Where hold repair later put a buffer on that net,
as it did for every chain in release 1.0, the port was buffered. In this
layout it left ``scan_in[1]`` alone, and the port drove 24.5 fF of wire
straight into ``pin_valid``'s SI pin. The input delay counts from a port
register's clock pin, and at SS ``pin_valid``'s clock arrived 41 ps after that
reference, which hold did not cover. With no cell on the path, neither the
flow's hold repair, which found the path just above its margin with both
corners loaded, nor the ECO's hold step, which slows the nearest LVT cell, had
anything to work with. ``scan_in[2]`` had a hold buffer, which the ECO swapped
to RVT (``-0.07 ps`` in its own session), and sign-off, one corner at a time,
still read 1.4 ps and 3.0 ps short at TT and FF.

Fix
===

The stitch now puts a BUFx2 after every ``scan_in`` port, as it already did
before every ``scan_out`` port (commit ``2d03daf``). Each chain's first
register is then fed from a cell that the flow and the ECO can slow, and no
port meets logic directly. Run 12 reran the flow from placement with it.

Everything else
===============

The other 26 checks passed. The figures below are from this run and were
replaced by run 12's.

.. list-table::
   :header-rows: 1

   * - figure
     - run 11
   * - setup WNS func SS / TT / FF (ps)
     - +16.9 / +193.1 / +259.9
   * - setup WNS shift SS / TT / FF (ps)
     - +7,461 / +7,604 / +7,671
   * - static drop, worst rail
     - 2.42% (15.2 mV)
   * - power at SS, workload (SRAMs as estimated)
     - 64.5 mW (17.6)
   * - cells placed, standard-cell area
     - 137,887, 17,744 um2
   * - clock latency at SS, skew
     - 345 ps, 45.7 ps
   * - DRC beyond stock rules, router markers
     - 0, 0

Stage times at ten threads: synthesis 4:44, floorplan 1:58, global placement
10:58, placement 3:25, clock tree 6:37, global routing with repair 11:01,
detailed routing 38:52, finishing 3:23, ECO 6:20. The ECO swapped 77 cells to
SLVT for setup (-7.7 ps to +8.9 ps in its own session) and 9 to RVT for hold.

``make signoff`` then ran the own checks on the final layout, and all of them
passed (``make`` ended with status 1 on the sign-off verdict)::

   XCHECK PASS
   throughput: PASS, triangle_cycles x lanes = 1530.0, limit 1536 (256 cycles at 6 lanes, 512.0 cycles at 3)
   ROOT LATENCY PASS: worst 36 cycles, limit 44
   SCAN SHIFT PASS
   slvt_share: PASS, SLVT 0.06% of 137,887 cells, limit 32%
   gds_layers: PASS, 0 shapes on GDS layers 80 (M8), 90 (M9), 75 (V7), 85 (V8), 95 (V9), every datatype, every cell
   l_utilisation: PASS, 55.45% of the L, limit 70%

.. image:: img/drop_vdd_run11.png
