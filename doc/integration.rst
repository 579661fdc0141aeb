=================
Integration notes
=================

Ports and timing
================

The block has one core clock, ``clk`` (909 ps), and one APB clock,
``apb_clk`` (5 ns), with no phase relation between them. Both enter on the
south edge. Port budgets count from the mean clock arrival at the port
registers.

.. list-table::
   :header-rows: 1

   * - interface
     - budget outside the block
   * - ``in_*``
     - 455 ps input delay on ``in_valid``, ``in_data``, ``in_kind``,
       ``in_last`` and 455 ps output delay on ``in_ready``
   * - ``out_*``
     - 320 ps output delay on ``out_valid``, ``out_data``, ``out_last`` and
       320 ps input delay on ``out_ready``
   * - APB
     - 2.5 ns each way

Every port is driven as if by ``BUFx4_ASAP7_75t_L`` and every output is
loaded with 4 fF. Every stream port is registered at the pin except
``out_ready``, which reaches the load enable of the output register through
logic.

Resets and modes
================

``rst_n`` and ``apb_rst_n`` are asynchronous, active low and synchronised
inside the block. Their minimum lengths (40 ns and 20 ns, with the clocks
running) are given in the specification's section on clocks and resets.
``test_mode`` and ``scan_en`` must be 0 in functional operation.

Output pin order
================

The output stream lands on the vertical inner edge of the notch, on M4, in this
order from the south end upward: ``out_valid``, ``out_ready``, ``out_last``,
then ``out_data[0]`` to ``out_data[255]``. The box compressor's pins must follow
the same order to keep the bus straight.

Notch
=====

The northeast notch (0.4 W by 0.45 H of the block's bounding box) holds no
rows, cells, wires or supply shapes of this block, on any layer.

Supplies
========

VDD and VSS leave the block as M7 vertical straps at a 10.8 um pitch. Nothing
is drawn on M8, M9 or their vias. The top level must feed each rail at the 34
M7 feed points that the floorplan's power grid section lists, since the block's
IR-drop figure assumes exactly those sources.

Hand-off views
==============

``make views`` writes the views from the final layout (the ``eco`` variant of
the flow) into ``build/views``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``micromesh_bounds.gds``
     - the layout, SRAMs as empty cells
   * - ``micromesh_bounds.lef``
     - abstract with every used layer closed over the block
   * - ``micromesh_bounds.v``
     - netlist without fill, tap and decap cells
   * - ``micromesh_bounds.spef``
     - parasitics of the one ASAP7 extraction rule set
   * - ``micromesh_bounds_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models, each written in a session with only its own corner
   * - ``micromesh_bounds_func.sdc``, ``_shift.sdc``
     - the constraints by mode

The timing models are written from a copy of ``func.sdc`` without
``set_driving_cell``, because the model would otherwise count the clock
driver's delay into every arc. The LEF's size is the full rectangle, and the
notch is blocked on every layer in it. The top level must open the notch in
its own copy before it places the box compressor there.
