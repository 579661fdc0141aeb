=========
Floorplan
=========

The core is an L. Its bounding box is ``W`` wide and ``H`` high with
``W = 1.6 H``. The northeast notch, ``0.4 W`` by ``0.45 H``, belongs to the box
compressor and holds no rows, cells, wires or straps. The L covers
``0.82 W H = 1.312 H^2``.

Size
====

Utilisation is the area of the standard cells and macros over the area of the
L. The outline was derived at 52% from the synthesised netlist at RTL freeze.
With ``A_cells`` the cell area and ``A_macros`` the macro area,

::

    H = sqrt((A_cells + A_macros) / (0.52 x 1.312))

rounded up to two rows, and ``W = 1.6 H`` rounded to the site grid. The ten
macros take 12,393 um2 (3 x 1556.1, 4 x 1404.5 and 3 x 702.2). Release 1.1 is
derived from its frozen netlist, 16,013 um2 of cells, which gives the outline
below (``flow/floorplan.py --derive`` prints it). The chip places twelve
instances with the box compressor in each notch, so the outline is a fixed part
of the interface and no longer follows the netlist.

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
   * - die, bounding box
     - 330.912
     - 208.440
   * - core, bounding box
     - 326.592
     - 204.120
   * - notch, die corner
     - 130.680
     - 91.800

The core sits 2.16 um inside the die on every side. The notch starts at
x = 200.232 um and y = 116.640 um in die coordinates. The die covers
68,975.3 um2 as a bounding box, within the 70,500 um2 goal and 1,442.6 um2
(2.0%) less than release 1.0 (334.368 um by 210.600 um, derived from 16,573 um2
of cells).

The floorplan step fails when a netlist fills the fixed L outside 49% to 54%,
three points below the derivation and two above. The outline is frozen, so a
smaller netlist only leaves room, and Yosys and ABC map even unchanged modules
some tens of um2 differently from one netlist to the next. A netlist outside
that band needs a new outline, which changes the chip's floorplan.

Macros
======

Every macro is placed in R0 or MY. A quarter turn would leave the SRAMs' M4
supply pins parallel to the M5 straps. All SRAM pins lie on one edge of the
macro, so the orientation decides which way they face.

.. list-table::
   :header-rows: 1

   * - macro
     - memory
     - place
     - orientation
   * - RQ1, RQ0
     - record queue
     - west edge, top two places
     - MY, pins east
   * - BQ
     - block queue
     - west edge, bottom
     - MY, pins east
   * - HB0, HB1
     - hierarchy bank 0
     - south edge under the notch, a facing pair
     - MY and R0 around one pin channel
   * - HB2, HB3
     - hierarchy bank 1
     - south edge under the notch, a facing pair
     - MY and R0 around one pin channel
   * - BT0, BT1
     - base-triangle table
     - north edge west of the notch, a facing pair
     - MY and R0 around one pin channel
   * - BT2
     - base-triangle table
     - north edge, next to the notch
     - MY, pins east towards the output unit

RQ0 sits 2.16 um below RQ1. The SRAM views obstruct M4 over the whole macro,
and that obstruction is wide metal with a 72 nm spacing, while the first pin of
a fakeram7_64x256 (``rd_out[0]``) is 48 nm above its lower edge. Abutted, the
two queues broke the M4 spacing at that pin in runs 05 and 06. The floorplan
step checks every SRAM signal pin against the M4 track grid and against the
outline of every other macro, and fails on a pin off the tracks or nearer
another macro than 72 nm.

The input pins and the input unit sit in the gap between RQ0 and BQ. Pin
channels are at least 14 um wide, because narrower rows beside a macro get no
tap cells, and leave room for the hold buffers that the SRAM inputs need.

Pins
====

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - layers
   * - ``in_*``
     - west, in the gap between RQ0 and BQ
     - M4 and M6, alternating
   * - ``out_*``
     - the notch's vertical inner edge, below BT2
     - M4
   * - ``clk``, ``rst_n``, APB, test and scan
     - south
     - M5

The output pins are placed in this order from the bottom of the notch edge
upward: ``out_valid``, ``out_ready``, ``out_last``, then ``out_data[0]`` to
``out_data[255]``. The box compressor's input pins must follow the same order.

Power grid
==========

VDD and VSS run on M1 and M2 followpins, M5 vertical straps and M6
horizontal straps at a 5.4 um pitch, and M7 vertical straps at a 10.8 um pitch
that carry the block's supply pins. Over the macros, M5 straps cross the
macros' M4 supply pins. No shape is drawn on M8, M9 or their vias, and signal
routing stops at M7.

The top level feeds each rail at points on the M7 straps, on a square array
with a 43.2 um pitch. Coordinates are in um from the die's lower left corner.
``scripts/feed_points.py`` writes the lists in the sign-off configuration from
the floorplan's outline.

.. list-table::
   :header-rows: 1

   * - Rail
     - Strap centres (x)
     - Feed heights (y)
   * - VDD
     - 5.756 + 43.2 i, i = 0 to 7
     - 21.6 + 43.2 j, j = 0 to 4
   * - VSS
     - 26.46 + 43.2 i, i = 0 to 6, and 318.06
     - 21.6 + 43.2 j, j = 0 to 4

Straps east of the notch corner end at y = 114.48 um, so they carry only the
three lower points, and the rows above the notch end at x = 198.07 um. Where
the array stops more than 21.6 um short of the east edge or of the notch, the
net's last strap before it gets a column as well: VSS at x = 318.06 um below
the notch and at x = 188.46 um above it. Each rail has 34 feed points. Static
IR drop is judged with these points as the only sources.

The array was 43.2 um by 51.84 um with 26 points a rail up to run 06. The drop
map of run 06 put the worst area (2.95% on VDD, 2.91% on VSS) in the middle of
the L, at x = 150 to 215 um and y = 100 to 125 um. The arithmetic lanes, the
corner generator and their clock leaves are densest there, midway between the
feed rows at 79.92 and 131.76 um, and the straps east of the notch corner lose
their upper points. The square array puts a row at y = 108 um through that
area. On the run 06 layout it lowered the worst drop to 2.47% (VDD) and 2.44%
(VSS), against 2.31% and 2.24% for the old array with a row added at 113.4 um.
The regular array was chosen because the chip repeats it for each of the
twelve instances.
