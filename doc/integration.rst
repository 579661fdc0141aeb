=================
Integration notes
=================

The builder places twelve instances of ``micromesh_bounds``, one in each
graphics processing cluster, each with the box compressor in its notch. The
block is hardened flat on the seven-layer ASAP7 stack (M1 to M7) and handed
over as the views below. Every figure here comes from run 24, the release run
of release 1.4 (layout, views and sign-off from a clean clone), unless another
run is named. Runs are recorded in ``runs/``.

Release 1.4
===========

Release 1.4 mends the offset rounding of nodes with height 1, the framing of a
record beat that follows a dropped block beat, and the way the registers take
the resets. It is laid out again from its own sources, with release 1.2's
outline, pins, pin order and SRAM placement and the same feed points.

``ERRORS`` (0x010) is write-one-to-clear, as in release 1.3: a write with bit
0 set clears the malformed-triangle count and one with bit 16 set clears the
dropped-beat count. The write takes the same handshake as a ``MODE`` write and
completes after the core has applied it, and only a ``MODE`` write changes
``MODE``. A driver that needs every fault should read ``ERRORS`` and then clear
the counts it has read, since faults that arrive between the read and the
clear are cleared with them. The interface document gives the cycle rules.

The ports still fall at once with their domain's reset, but the registers
behind them now take the reset at the second edge of their clock and leave it
at the fourth, and the APB side refuses core-domain accesses from the second
``apb_clk`` edge after the core's registers enter reset. A core reset shorter
than the specified 40 ns can therefore go unseen by the APB side, which then
does not send ``MODE`` again, and the core keeps ``in_ready`` low until the
next exchange (a ``MODE`` or ``ERRORS`` write, or a status read) brings it.
Both reset lengths stay as specified.

Views
=====

``make views`` writes the views from the final layout (the ``eco`` variant of
the flow) into ``build/views`` and checks them with ``scripts/check_views.py``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``micromesh_bounds.gds``
     - the layout on M1 to M7 with the platform's seven-layer layer map; the
       ten SRAMs are empty cells, to be merged from the memory views at the
       top level
   * - ``micromesh_bounds.lef``
     - abstract: SIZE is the bounding box, the L is given as OVERLAP
       rectangles, obstructions cover the L only, layer by layer
   * - ``micromesh_bounds.v``
     - netlist for timing and simulation, without supplies and physical cells
   * - ``micromesh_bounds_lvs.v``
     - netlist for LVS, with ``VDD`` and ``VSS`` ports and connections and
       every tap, fill and decap cell
   * - ``micromesh_bounds.spef``
     - parasitics from the one ASAP7 extraction rule set
   * - ``micromesh_bounds_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models in func, each written in a session with only its corner
   * - ``micromesh_bounds_shift_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models in scan shift, one session each
   * - ``micromesh_bounds_func.sdc``, ``_shift.sdc``
     - self-contained constraints by mode, every name and number resolved
   * - ``micromesh_bounds_out_pins.csv``
     - the output pin order: name, layer and centre of every ``out_*`` pin,
       south to north, read from the final layout

Outline and notch
=================

The die is an L inside a 330.912 um by 208.440 um bounding box (68,975.3 um2).
The notch is the northeast corner from x = 200.232 um and y = 116.640 um, 130.680
um by 91.800 um, and belongs to the box compressor. The block draws nothing in
it on any layer. The outline is fixed, and the floorplan document derives it.

The abstract gives the L as two OVERLAP rectangles, (0, 0) to (330.912, 116.64)
and (0, 116.64) to (200.232, 208.44). The kit's technology LEF has its OVERLAP
layer commented out, so the top level must enable that layer to read the L. A
reader without it drops the OVERLAP rectangles with a warning and keeps the
obstructions, which already leave the notch free.

Layers over the block
---------------------

The block uses every layer from M1 to M7, and its obstructions close M1 to M7
and the cuts V1 to V6 over the whole L. The top level routes nothing over the
L. Signals between instances and to the box compressor run around the L and
through the notch, and the bus to the box compressor lands on the notch edge.
No channel is left inside the L.

Pins
====

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
   * - ``in_*``
     - west, in the gap between the block queue and the record queue
     - M4 and M6, alternating
   * - ``out_*``
     - the notch's vertical inner edge (x = 200.232 um), below the table SRAM
     - M4
   * - ``clk``, ``rst_n``, APB, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - south
     - M5
   * - ``VDD``, ``VSS``
     - M7 straps over the L
     - M7

The output pins run from the south end of the notch edge upward in this
order: ``out_valid``, ``out_ready``, ``out_last``, then ``out_data[0]`` to
``out_data[255]``. ``micromesh_bounds_out_pins.csv`` gives each pin's centre
from the final layout, and the box compressor's pins must follow the same
order to keep the bus straight.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
   * - ``clk``
     - 909 ps (1.1 GHz)
     - 10 ns
   * - ``apb_clk``
     - 5 ns (200 MHz), asynchronous to ``clk``
     - 10 ns

``rst_n`` and ``apb_rst_n`` are asynchronous, active low and synchronised
inside the block. Their minimum lengths are 40 ns for ``rst_n`` with both
clocks running and 20 ns for ``apb_rst_n`` with ``apb_clk`` running, as the
specification's section on clocks and resets derives them. The modes, the
APB register map and the stream protocol are given in the interface document.
``test_mode`` and ``scan_en`` must be held at 0 in functional operation.

Port budgets
============

Port budgets count from the mean clock arrival at the port registers, which
is the ``-reference_pin`` register in the hand-off SDC.

.. list-table::
   :header-rows: 1

   * - interface
     - budget outside the block (func)
   * - ``in_valid``, ``in_data``, ``in_kind``, ``in_last``
     - 455 ps input delay
   * - ``in_ready``
     - 455 ps output delay
   * - ``out_valid``, ``out_data``, ``out_last``
     - 320 ps output delay
   * - ``out_ready``
     - 320 ps input delay
   * - APB
     - 2.5 ns each way, against ``apb_clk``
   * - ``scan_in``, ``scan_out`` in func
     - 455 ps, against their chain's clock

Every port is driven as if by ``BUFx4_ASAP7_75t_L`` and every output is
loaded with 4 fF. In shift every timed port has 2 ns each way at 100 MHz.
Every stream port is registered at the pin except ``out_ready``, which reaches
the load enable of the output register through logic. ``in_ready``,
``out_valid`` and ``apb_pready`` also pass a gate with their domain's
asynchronously asserted reset, so they fall at any time in the cycle in which
that reset is asserted. The receiving block must be reset together with this
one or take that fall as asynchronous.

Timing models
=============

The models come from OpenSTA's ``write_timing_model`` on the extracted final
layout, one corner per session.

.. list-table::
   :header-rows: 1

   * - arc
     - contents
   * - inputs
     - a scalar setup and hold against the rising edge of the input's clock
       port, counted from the clock port, so the clock tree inside is included
   * - outputs
     - clock-to-output delay from the clock port, as a table over the load
   * - clock ports
     - minimum and maximum insertion delay to the registers
   * - pins
     - capacitance of the block's own net at each port (up to about 30 fF on
       ``out_data``, the wire from the output register)

The models leave out the port budgets, the port loads, clock uncertainty
(27 ps setup, 8 ps hold) and the on-chip variation derates (5% on cells and
nets, 10% on the SRAMs), which the top level applies itself. They are written
from a copy of the mode's SDC whose ``set_driving_cell`` names
``[all_inputs -no_clocks]``, so ``clk`` and ``apb_clk`` have no driving cell
and every other input keeps ``BUFx4_ASAP7_75t_L``. A driving cell on a clock
port would be counted into every arc, and the top level would then read hold
at the block too optimistically. ``rst_n`` and ``apb_rst_n`` keep only their
recovery arcs, since their hold checks are false paths and their
``set_max_delay`` bounds are not part of a model. Unread inputs
(``apb_penable``, ``apb_paddr[1:0]``, ``apb_pwdata[7:2]``, ``[15:9]`` and ``[31:17]``), the
constant outputs ``out_data[255:236]``, and ``test_mode`` and ``scan_en`` in
func have no arcs. Only ``out_ready`` reaches SRAM pins (the chip enables of
the output-side SRAMs), so its arcs may rest on the SRAMs' typical-only timing
at every corner and are estimates. No SRAM output reaches a port.

The ranges below are read from the func models of run 24 by
``scripts/model_ranges.py``, in ps, over every pin of a group and both edges.
Setup and hold are against the clock port, and clock-to-output is taken at
the smallest load of each table.

.. list-table::
   :header-rows: 1

   * - arc
     - SS
     - TT
     - FF
   * - ``in_*`` setup / hold to ``clk``
     - -203 to -44 / 87 to 229
     - -160 to -62 / 91 to 179
     - -134 to -69 / 95 to 153
   * - ``out_ready`` setup / hold to ``clk``
     - 132 to 134 / 209 to 216
     - 89 to 100 / 166 to 170
     - 67 to 83 / 142 to 144
   * - APB inputs setup / hold to ``apb_clk``
     - 30 to 272 / -78 to -8
     - 18 to 181 / -50 to -3
     - 12 to 133 / -32 to 3
   * - ``scan_in[1:15]`` setup / hold to ``clk``
     - -208 to -112 / 155 to 258
     - -159 to -99 / 130 to 188
     - -134 to -73 / 104 to 155
   * - ``clk`` to ``out_valid``, ``out_data``, ``out_last``
     - 457 to 667
     - 338 to 484
     - 269 to 385
   * - ``clk`` to ``in_ready``
     - 602 to 609
     - 444 to 454
     - 354 to 364
   * - ``apb_clk`` to APB outputs
     - 159 to 217
     - 115 to 153
     - 88 to 117

The negative setup and large hold on the stream inputs come from the clock
tree inside the block: data is captured about 345 ps (SS) after the clock
port's edge. The top level must therefore balance its own tree to the block's
insertion delay, as the port budgets assume.

Scan
====

The block has full scan with 16 chains. Chain 0 holds the ``apb_clk`` domain
and chains 1 to 15 the ``clk`` domain, with ``scan_in[i]`` and ``scan_out[i]``
on the south edge. Shift runs at 100 MHz with ``test_mode`` and ``scan_en`` at
1. Every ``scan_in`` enters and every ``scan_out`` leaves through its own
buffer at the pin.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - registers
     - shift cycles at 100 MHz
   * - 0
     - ``apb_clk``
     - 56
     - 56
   * - 5, 10, 15
     - ``clk``
     - 949
     - 949
   * - 1 to 4, 6 to 9, 11 to 14
     - ``clk``
     - 948
     - 948

A full load therefore takes 949 shift cycles (9.49 us at 100 MHz). The chains
are stitched by location after detailed placement and ordered by clock leaf
after the clock tree, and no chain ends on the first stage of a synchroniser.
The chain lengths are those of run 24. The second stage of ``core_seen_sync``,
the APB side's copy of the core reset, is a scan flip-flop of chain 0, while
the first stage of each synchroniser and the four stages of each reset
synchroniser are left out of the chains.
The scan flip-flops (SDFHx1) have only an inverting output, so the data
inverts at every stage, and the order and polarity of each chain are read
from the netlist.

Release 1.2 clocks 5,070 registers through clock gates at the leaves of the
tree (ICGx2 and ICGx4, instance names ending in ``_leaf_N`` or in the number
that synthesis gave the gate), beside the three gates of the RTL
(``decode_gate``, ``arithmetic_gate``, ``output_gate``). In release 1.4 four
of the scheduler's leaf gates are SLVT ICGx5 (the clock-fix stage). Every gate has its SE
pin on ``scan_en`` and none on ``test_mode``:

- shift (``scan_en`` = 1): every gate is open, and every register shifts at
  each ``clk`` or ``apb_clk`` edge;
- capture (``test_mode`` = 1, ``scan_en`` = 0): each gate follows its enable,
  which comes from scanned registers, so a capture cycle clocks a register
  only where the loaded state enables it. An ATPG tool must model the gates
  (integrated clock gates with a test enable) rather than treat them as
  buffers;
- func: each gate opens on its enable, and the gates of registers with a
  synchronous reset also while the core reset is asserted.

A gate's enable path ends at its ENA pin and is timed as a clock-gating check
in every mode.

In OpenSTA a clock gate whose SE pin is held at 1 passes no rising edge, so
the registers behind the clock gates would go untimed in shift. The
hand-off shift SDC and the shift models therefore hold ``scan_en`` at 1 on
the scan flip-flops' SE pins and leave the clock gates' SE pins free, which
times every chain. The project's own shift constraints hold the port, and the
sign-off command times the gated registers itself.

Power
=====

VDD and VSS leave the block as M7 vertical straps at a 10.8 um pitch, with no
shape on M8, M9 or their vias. The chip's supply lands on the M7 straps at the
feed points that the floorplan document lists (34 a rail on a 43.2 um square
array, none over the notch). Those points are the only sources of the block's
IR-drop figure, so the supply connections must land on each of them.

.. list-table::
   :header-rows: 1

   * - figure (run 26, SS, workload)
     - one instance
     - twelve instances
   * - total power
     - 54.0 mW
     - 648 mW
   * - of which SRAMs (as the specification estimates them)
     - 17.6 mW
     - 212 mW
   * - of which leakage
     - 1.4 mW
     - 16 mW
   * - static drop from ideal feed points, VDD / VSS
     - 2.19% / 2.00% (13.8 mV / 12.6 mV)
     -

The limit of 3% of 0.63 V is shared between the levels, since their drops
add. The block uses 2.19% of it with ideal sources at its feed points, so the
chip's grid and bumps may drop at most 0.81% (5.1 mV) at each feed point.
In run 12 the worst points lay in the middle of the L (x = 150 to 180 um, y = 84 to
93 um), at the arithmetic clock's buffers under the densest logic.

Estimates
=========

The SRAM views are typical only. Timing on paths that touch an SRAM, the SRAM
powers (2 mW for each 64x256 and 256x128, 1.2 mW for each 256x64, as the
specification states them) and the IR drop that they cause are estimates.
