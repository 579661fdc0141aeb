=================
Microarchitecture
=================

The block is one flat module, ``micromesh_bounds``, with the parameter
``LANES`` (3 or 6). All units run on ``clk`` except ``apb_regs``.

Units
=====

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``input_unit``
     - registers at the ``in_*`` pins, skid buffer, record framing, field
       checks, malformed-input handling, queue writes, mode sampling
   * - ``block_queue``
     - one 64x256 SRAM, 32 blocks of two beats, with the owner tag of each block
   * - ``record_queue``
     - two 64x256 SRAMs, beat 0 and beat 1 of 64 records at one address, read
       as 512 bits
   * - ``displacement_decoder``
     - 45 values from plain or predicted fields, two quarters a cycle; slots
       that the level does not use are rebuilt as the midpoint of their parents,
       so they never widen a range
   * - ``minmax_tree``
     - minimum and maximum of the block and of its four quarters
   * - ``node_reduction``
     - running minimum and maximum of the depth-1 nodes and the root across
       blocks (a one-cycle 11-bit compare-and-select loop)
   * - ``node_scheduler``
     - reads each record once, loads it into a record slot, orders node jobs
       (upper nodes ahead of block nodes) and places groups in the output unit
   * - ``corner_generator``
     - each node's corner positions and directions as intervals
   * - ``offset_unit``
     - ``Omin`` and ``Omax`` of each node
   * - ``expansion_lane`` (``LANES`` copies)
     - one lane operation a cycle, pipelined
   * - ``box_reducer``
     - minimum of the lower and maximum of the upper results over a box's 18
       operations
   * - ``output_unit``
     - hierarchy box buffer (ping-pong), base-triangle table, drain in output
       order, registers at the ``out_*`` pins
   * - ``core_regs``
     - core side of the APB handshakes: the core's ``MODE`` copy, the held
       status and the registered ``ERRORS`` clears
   * - ``apb_regs``
     - APB slave, ``CAPABILITY`` and ``MODE``, the APB side of the handshakes,
       in the ``apb_clk`` domain

Leaf wrappers: ``sram_64x256``, ``sram_256x128``, ``sram_256x64``,
``clock_gate`` (ICG cell with test enable), ``sync_cell`` (two-stage
synchroniser) and ``reset_sync`` (a reset flag set at once for the port gates,
and two more stages that give the registers the reset at clock edges).

Internal interfaces
===================

Record slots
------------

The arithmetic units hold two record slots, each with the raw 512-bit record.
``node_scheduler`` loads a slot with ``slot_load_valid``, ``slot_load_index``
and ``slot_load_record`` for one cycle, only while ``slot_free`` of that slot is
high. A slot becomes busy at the load and free again when the job marked last
for that slot has left the stages that read it.

Node jobs
---------

``node_scheduler`` sends jobs with valid and ready.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``job_slot``
     - 1
     - record slot of the triangle
   * - ``job_sequence``
     - 8
     - triangle number modulo 256
   * - ``job_level``
     - 3
     - level field
   * - ``job_depth``
     - 2
     - node depth, 0 for the root
   * - ``job_index``
     - 6
     - node index within its depth
   * - ``job_hmin``, ``job_hmax``
     - 11 each
     - height range of the node
   * - ``job_malformed``
     - 1
     - the root of a malformed triangle: the box is zero and no slot is read
   * - ``job_last``
     - 1
     - last job that reads this slot

The arithmetic units take a job every ``18 / LANES`` cycles at most.

Boxes
-----

``box_reducer`` gives ``box_valid`` for one cycle with ``box_value`` (192 bits,
minimum x, y, z then maximum x, y, z), ``box_sequence``, ``box_level``,
``box_depth``, ``box_index`` and ``box_malformed``. Boxes leave in job order.
The output unit takes every box, because its space was reserved when the group
was placed.

Group placement
---------------

Before the first job of a triangle, ``node_scheduler`` places its group with
``group_valid`` and ``group_ready``, giving ``group_sequence``, ``group_level``,
``group_depth`` (the triangle's ``MODE.DEPTH``) and ``group_malformed``. The
output unit raises ``group_ready`` when the filling bank has room for all the
group's node boxes and the write-tracking entry of the group four triangles
earlier is free, since write counts are kept for four open groups. It counts the boxes written for each group, and the group is
drained in triangle order once all are written.

Release
-------

The output unit pulses ``record_release`` when the last beat of a group has been
taken on ``out_*``. The record queue then frees the oldest entry.

Register exchanges
------------------

``apb_regs`` starts an exchange by loading the held ``MODE`` copy and the two
held clear bits and raising ``request``. ``core_regs`` sees the request through
its synchroniser, loads ``MODE`` and the status copies on that edge (the load)
and raises ``acknowledge``. It registers the clear bits qualified by the load,
so ``clear_malformed`` and ``clear_dropped`` are high for the one cycle after
the load. In ``input_unit`` each clear joins the synchronous reset of its count
and opens the count's clock gate. The counts take a registered step one cycle
behind the framing logic, so a step that lands with the clear is cleared with
the count.

Latency
=======

A triangle that reaches an idle block with ``out_ready`` high meets no wait in
the queues, the lanes or the banks, so its latency is set by the register
stages of its path. The table counts ``clk`` edges from the edge on which the
last beat of the triangle's last block is accepted (edge 0) to the edge on
which the first beat of its group is taken, for a group that holds only the
base-triangle box and for ``LANES = 3``.

.. list-table::
   :header-rows: 1

   * - unit
     - stages on the path
     - cycles
     - last edge
   * - ``input_unit``
     - pin registers, then the beat is written into the block queue
     - 1
     - 1
   * - ``node_scheduler``, pass 1
     - block read request, on the cycle after the block is committed
     - 1
     - 2
   * - ``block_queue``
     - SRAM read of beat 0 and of beat 1, one cycle each
     - 2
     - 4
   * - ``displacement_decoder``
     - capture register, coarse values, values of quarters 0 and 1, values of
       quarters 2 and 3
     - 4
     - 8
   * - ``minmax_tree``
     - three compare stages
     - 3
     - 11
   * - ``node_reduction``
     - root and depth-1 ranges with ``done``
     - 1
     - 12
   * - ``node_scheduler``, issue
     - stored ranges, job register
     - 2
     - 14
   * - ``node_arithmetic``
     - job buffer (``Omin`` request, then ``Omax`` request), job taken by the
       corner generator
     - 3
     - 17
   * - ``corner_generator``
     - six issue cycles (three corners, two cycles each), then two
       midpoint-adder stages and the beat register behind the last issue
     - 9
     - 26
   * - ``expansion_lane``
     - five stages
     - 5
     - 31
   * - ``box_reducer``
     - box register
     - 1
     - 32
   * - ``output_unit``, write
     - write stage, base-triangle table write and group count
     - 2
     - 34
   * - ``output_unit``, banks
     - filling bank closed, then draining
     - 2
     - 36
   * - ``output_unit``, drain
     - table read, output register
     - 2
     - 38
   * - ``out_*`` pins
     - beat taken
     - 1
     - 39

The record queue is not on the path. Its entry is read at edges 3 and 4 and
loads a record slot at edge 5, and the group is placed at edge 3, both long
before the root job is issued.

Each node box adds six cycles. The corner generator holds a job for six cycles
(``18 / LANES``), and the job buffer and the scheduler hold the next job ready,
so the boxes of a group leave the box reducer six cycles apart. The group is
drained once its last box is written, and that box takes the same seven cycles
from the box register to the pins as a root (a bank write in place of the
table write). A group with ``N`` node boxes therefore starts ``39 + 6 N``
cycles after edge 0, and its beats leave one a cycle, since the drain issues a
bank read every cycle and each read takes one cycle.

For levels 4 and 5 the last beat can also wait in the skid buffer, because the
pass-1 read of the block before it wins the block-queue port. When the beats
are offered back to back, that read takes exactly the two cycles after edge 0,
so the beat is written at edge 3 and every later edge moves by two. With gaps
in the input the wait is between zero and two cycles. One-block triangles
never wait, because their block is read only after both its beats are written.

.. list-table:: Latency at ``MODE.DEPTH`` = 3, beats offered back to back
   :header-rows: 1

   * - level
     - node boxes
     - input wait
     - first beat
     - last beat
   * - 0 to 2
     - 0
     - 0
     - 39
     - 39
   * - 3
     - 4
     - 0
     - 63
     - 67
   * - 4
     - 20
     - 2
     - 161
     - 181
   * - 5
     - 84
     - 2
     - 545
     - 629
