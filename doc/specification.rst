=====================================
Micro-mesh bounds generator
=====================================

The micro-mesh bounds generator (``micromesh_bounds``) computes conservative
axis-aligned bounding boxes for displaced micro-mesh triangles. It belongs to
the acceleration-structure builder of a GPU ray-tracing unit, one copy in each
of the twelve graphics processing clusters.

The fetch stage sends base-triangle records and 64-byte displacement blocks on
a 256-bit valid/ready stream. The block rebuilds the displacement values,
reduces them to a minimum and a maximum for every node of a four-way hierarchy,
expands each node into the six corners of its prism shell and drains FP32 boxes
on a 256-bit valid/ready stream to the box compressor. A 32-bit APB port sets
modes and reads status.

The block is flat, with ten single-port SRAMs, on the ASAP7 PDK with the
routing stack cut to M1 to M7. The core clock ``clk`` runs at 1.1 GHz, the APB
clock ``apb_clk`` at 200 MHz, asynchronous to it.

The ports and registers are specified in :doc:`interface`. The arithmetic is
specified in :doc:`arithmetic`, the units and their interfaces in
:doc:`microarchitecture`, and the layout in :doc:`floorplan`.

Stream contents
===============

A base triangle is sent as one record followed directly by all of its
displacement blocks. The next record follows only after the last block of the
previous triangle. Every item is two 256-bit beats, the low half of the item
first. ``in_kind`` is 0 on record beats and 1 on block beats. ``in_last`` is 1
on the last beat of the triangle's last block and 0 on every other beat. A beat
is accepted at the ``clk`` edge of its transfer at the port.

Record
------

Bit positions are those of the 512-bit record; beat 0 carries bits 255 to 0.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - 95:0
     - corner position P0 (x, y, z from bit 0 up)
     - 3 x FP32
   * - 191:96
     - corner position P1
     - 3 x FP32
   * - 223:192
     - displacement scale
     - FP32
   * - 255:224
     - displacement bias
     - FP32
   * - 351:256
     - corner position P2
     - 3 x FP32
   * - 399:352
     - direction D0 (x, y, z from bit 352 up)
     - 3 x FP16
   * - 447:400
     - direction D1
     - 3 x FP16
   * - 495:448
     - direction D2
     - 3 x FP16
   * - 498:496
     - subdivision level L
     - unsigned, 0 to 5
   * - 511:499
     - reserved
     - zero

Displacement block
------------------

A block holds the 45 vertices of a level-3 sub-triangle as 11-bit unsigned
values. Slot ``s`` occupies bits ``11s+10`` to ``11s``. Bit 511 selects the
encoding (0 plain, 1 predicted). Bits 510 to 495 are reserved and ignored.

Vertices are addressed by grid coordinates ``(u, v)`` with ``u + v <= 8``.
With block corners ``C0``, ``C1``, ``C2``, vertex ``(u, v)`` lies at
``C0 + u/8 (C1 - C0) + v/8 (C2 - C0)``. Slots are ordered by the subdivision
step that introduces the vertex: the corners first, then the vertices of step
4, step 2 and step 1, each group sorted by ``v`` and then by ``u``. Each vertex
after the corners is the midpoint of an edge of the next coarser grid, and its
two parent slots are listed with it.

In the plain encoding a field is the vertex value. In the predicted encoding
slots 0 to 2 are plain, and every other field is an 11-bit two's complement
correction. Slots are decoded in order, and the value is
``(field + ((value[a] + value[b]) >> 1)) mod 2048`` with parents ``a`` and
``b``.

.. list-table:: Vertex slots (q: the quarters that contain the vertex)
   :header-rows: 1

   * - slot
     - (u, v)
     - parents
     - q
     - slot
     - (u, v)
     - parents
     - q
   * - 0
     - (0, 0)
     -
     - 0
     - 23
     - (4, 1)
     - 3, 10
     - 1, 3
   * - 1
     - (8, 0)
     -
     - 1
     - 24
     - (5, 1)
     - 10, 7
     - 1
   * - 2
     - (0, 8)
     -
     - 2
     - 25
     - (6, 1)
     - 7, 11
     - 1
   * - 3
     - (4, 0)
     - 0, 1
     - 0, 1, 3
     - 26
     - (7, 1)
     - 11, 1
     - 1
   * - 4
     - (0, 4)
     - 0, 2
     - 0, 2, 3
     - 27
     - (1, 2)
     - 8, 9
     - 0
   * - 5
     - (4, 4)
     - 2, 1
     - 1, 2, 3
     - 28
     - (3, 2)
     - 9, 10
     - 3
   * - 6
     - (2, 0)
     - 0, 3
     - 0
     - 29
     - (5, 2)
     - 10, 11
     - 1
   * - 7
     - (6, 0)
     - 3, 1
     - 1
     - 30
     - (0, 3)
     - 8, 4
     - 0
   * - 8
     - (0, 2)
     - 0, 4
     - 0
     - 31
     - (1, 3)
     - 4, 9
     - 0, 3
   * - 9
     - (2, 2)
     - 4, 3
     - 0, 3
     - 32
     - (2, 3)
     - 9, 12
     - 3
   * - 10
     - (4, 2)
     - 3, 5
     - 1, 3
     - 33
     - (3, 3)
     - 12, 10
     - 3
   * - 11
     - (6, 2)
     - 5, 1
     - 1
     - 34
     - (4, 3)
     - 10, 5
     - 1, 3
   * - 12
     - (2, 4)
     - 4, 5
     - 2, 3
     - 35
     - (5, 3)
     - 5, 11
     - 1
   * - 13
     - (0, 6)
     - 4, 2
     - 2
     - 36
     - (1, 4)
     - 4, 12
     - 2, 3
   * - 14
     - (2, 6)
     - 2, 5
     - 2
     - 37
     - (3, 4)
     - 12, 5
     - 2, 3
   * - 15
     - (1, 0)
     - 0, 6
     - 0
     - 38
     - (0, 5)
     - 4, 13
     - 2
   * - 16
     - (3, 0)
     - 6, 3
     - 0
     - 39
     - (1, 5)
     - 13, 12
     - 2
   * - 17
     - (5, 0)
     - 3, 7
     - 1
     - 40
     - (2, 5)
     - 12, 14
     - 2
   * - 18
     - (7, 0)
     - 7, 1
     - 1
     - 41
     - (3, 5)
     - 14, 5
     - 2
   * - 19
     - (0, 1)
     - 0, 8
     - 0
     - 42
     - (1, 6)
     - 13, 14
     - 2
   * - 20
     - (1, 1)
     - 8, 6
     - 0
     - 43
     - (0, 7)
     - 13, 2
     - 2
   * - 21
     - (2, 1)
     - 6, 9
     - 0
     - 44
     - (1, 7)
     - 2, 14
     - 2
   * - 22
     - (3, 1)
     - 9, 3
     - 0, 3
     -
     -
     -
     -

The parent rule for a vertex ``(u, v)`` introduced at step ``s`` is: if ``v``
is a multiple of ``2s`` the parents are ``(u-s, v)`` and ``(u+s, v)``; else if
``u`` is a multiple of ``2s`` they are ``(u, v-s)`` and ``(u, v+s)``; else
``(u-s, v+s)`` and ``(u+s, v-s)``.

Used slots
----------

Triangles of levels 0 to 2 have one block that holds the whole base triangle
(block corners equal to P0, P1, P2). Only the slots of the coarser steps are
used, and the fields of the other slots are ignored in both encodings.

.. list-table::
   :header-rows: 1

   * - level
     - blocks
     - used slots
     - node boxes
     - group beats
   * - 0
     - 1
     - 0 to 2
     - 0
     - 1
   * - 1
     - 1
     - 0 to 5
     - 0
     - 1
   * - 2
     - 1
     - 0 to 14
     - 0
     - 1
   * - 3
     - 1
     - 0 to 44
     - 4
     - 5
   * - 4
     - 4
     - 0 to 44
     - 20
     - 21
   * - 5
     - 16
     - 0 to 44
     - 84
     - 85

Node hierarchy
==============

Every node is a triangle with corners ``(A, B, C)``. Its children are

.. list-table::
   :header-rows: 1

   * - child
     - corners
   * - 0
     - A, mid(A, B), mid(C, A)
   * - 1
     - mid(A, B), B, mid(B, C)
   * - 2
     - mid(C, A), mid(B, C), C
   * - 3
     - mid(B, C), mid(C, A), mid(A, B)

The root (depth 0) has corners P0, P1, P2 and directions D0, D1, D2. A node at
depth ``d`` has index ``i`` in 0 to ``4^d - 1``, and its child ``c`` has index
``4i + c`` at depth ``d + 1``.

.. list-table::
   :header-rows: 1

   * - level
     - depth 1
     - depth 2
     - depth 3
   * - 3
     - the block's quarters
     -
     -
   * - 4
     - block ``b`` (index ``b``)
     - quarters of block ``b`` (index ``4b + q``)
     -
   * - 5
     - groups of four blocks
     - block ``b`` (index ``b``)
     - quarters of block ``b`` (index ``4b + q``)

For level 3 the block is the root. Blocks are sent in index order. The
quarters of a block are its children, and quarter ``q`` contains the vertex
slots listed in the slot table.

The height range of a node is the minimum and maximum of the decoded values of
the used slots that it contains: its own slots for a quarter or a block, and
the slots of all its blocks for an upper node.

Boxes
=====

For a node with corner positions ``Pi``, directions ``Di``, heights ``hmin``
and ``hmax``, scale ``s`` and bias ``b``, the offsets are
``Omin = min(s hmin + b, s hmax + b)`` and ``Omax = max(s hmin + b, s hmax + b)``.
The prism shell has the six corners ``Pi + Di Omin`` and ``Pi + Di Omax``,
and its exact box is their componentwise minimum and maximum, computed from
the record's values without rounding. Every micro-vertex of the node lies in
this box.

Every box that the block writes contains the exact box of its node. How it is
computed, bit for bit, and how far it may exceed the exact box, is given in
:doc:`arithmetic`.

Output
======

Each output beat carries one box and its tag.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 95:0
     - box minimum (x, y, z, FP32, from bit 0 up)
   * - 191:96
     - box maximum (x, y, z)
   * - 223:192
     - triangle number
   * - 226:224
     - level field of the record
   * - 228:227
     - node depth (0 for the base-triangle box)
   * - 234:229
     - node index within its depth
   * - 235
     - malformed
   * - 255:236
     - zero

The triangle number counts records since the end of the core reset, from 0,
modulo ``2^32``, malformed triangles included.

Triangles leave in the order in which their records arrived. A triangle's group
starts with its base-triangle box and continues with its node boxes in
breadth-first order: depth 1 in index order, then depth 2, then depth 3.
``out_last`` marks the group's last beat. Node boxes below the depth set in
``MODE.DEPTH`` are not computed and not sent.

Malformed input
===============

The input unit checks each triangle as it arrives. A triangle is malformed
when

* a position, the scale or the bias is a NaN, an infinity or a subnormal,
* a direction component is a NaN or an infinity,
* the level field is above 5 or a reserved record bit is set,
* a beat's ``in_kind`` is not the one expected at that point (two record beats,
  then two beats for each of the level's blocks),
* ``in_last`` is 1 before the last expected beat, or 0 on it.

A malformed triangle produces a group of one beat: the base-triangle box with
all box bits zero, the malformed bit set, depth and index zero, and
``out_last`` high. It keeps its place in the output order and its triangle
number.

From the beat that shows the fault, the input unit drops block beats. A block
beat with ``in_last`` high is dropped and ends the triangle. A block beat that
arrives while no triangle is open is dropped and counted. ``in_ready``
stays high while beats are dropped. The counts of malformed triangles and of
dropped beats are in the ``ERRORS`` register. Both saturate at 0xFFFF. A core
reset clears both, and an ``ERRORS`` write clears the one whose bit is set
(bit 0 for malformed triangles, bit 16 for dropped beats), so that a driver can
restart a count without a reset. The cycles at which a clear meets a count are
given in :doc:`interface`.

``in_last`` on a record beat makes the triangle malformed but never ends it. A
record beat that directly follows the first beat of a record is its second
beat, also when the first beat showed a fault. Any other record beat in an open
triangle ends it and is taken as the first beat of the next record. Every dropped block beat counts in
``ERRORS``, the beat that shows the fault included. Record beats are never
dropped, and blocks queued before the fault are not counted as dropped. A
malformed triangle counts once, at its first fault, and its group is sent in
triangle order after the triangle ends. The level field in its tag is bits 498
to 496 of the record as received, and zero when the second record beat never
arrived.

Blocks that were already queued before the fault are read and discarded, so
the block never stalls on a malformed stream. A fetch stage that sends records
ahead of their blocks gets every such triangle reported as malformed, and the
stream goes on.

Rate and latency
================

The expansion lanes are the only unit that runs at its limit. A box takes 18
component operations (six prism corners, three axes), so it takes ``18 / LANES``
cycles. With ``LANES = 6`` a level-5 triangle (85 boxes) takes 255 lane cycles,
within the requirement of one triangle every 256 cycles. Every other unit has
at least twice the rate that it needs, and the lanes start the next triangle's
nodes while the previous root is still open.

.. list-table:: Work per level-5 triangle
   :header-rows: 1

   * - resource
     - needed
     - available in 256 cycles
   * - input beats (one record, 16 blocks)
     - 34
     - 256
   * - block queue port (32 writes, 32 reads)
     - 64
     - 256
   * - record queue port (one write of each macro, one read of both)
     - 2
     - 256
   * - decoder and min-max, one block each
     - 16
     - 128
   * - lane cycles (85 boxes at 3)
     - 255
     - 256
   * - output beats
     - 85
     - 256

The root box is written into the base-triangle table at most 44 cycles after
the last beat of the triangle's last block is accepted, with the lanes free and
``out_ready`` high.

A triangle that reaches an idle block, in which the groups of all earlier
triangles have been sent, has a fixed latency while ``out_ready`` is held high.
The first beat of its group is transferred exactly ``39 + 6 N`` ``clk`` cycles
after the edge on which the last beat of its last block is accepted, where
``N`` is the number of node boxes in the group. The other beats of the group
follow on consecutive cycles. For levels 4 and 5, two cycles are added when the
triangle's beats are offered back to back (``in_valid`` high from the first
record beat to the last block beat), because the last block beat is then
written behind the read of the block before it. Gaps in the input can take
off one or both of these cycles. The figures hold for ``LANES = 3``.

.. list-table:: Latency of a triangle in an idle block, ``MODE.DEPTH`` = 3, beats back to back
   :header-rows: 1

   * - level
     - first beat (cycles)
     - last beat (cycles)
   * - 0 to 2
     - 39
     - 39
   * - 3
     - 63
     - 67
   * - 4
     - 161
     - 181
   * - 5
     - 545
     - 629

Memories
========

.. list-table::
   :header-rows: 1

   * - memory
     - macros
     - organisation
     - use
   * - block queue
     - 1 x fakeram7_64x256
     - 64 x 256, 32 blocks of two beats
     - written by the input unit, read by the decoder
   * - record queue
     - 2 x fakeram7_64x256
     - 64 x 512, beat 0 in one macro and beat 1 in the other
     - one entry per outstanding triangle, read once per triangle
   * - hierarchy box buffer
     - 4 x fakeram_256x128
     - two banks of 256 x 256 (box and tag)
     - node boxes, filled in one bank while the other drains
   * - base-triangle table
     - 3 x fakeram_256x64
     - 256 x 192 (box)
     - base-triangle boxes, indexed by the triangle number modulo 256

Every SRAM reads in the cycle after its address is given. A record-queue entry
is freed when its triangle's group has been sent, so at most 64 triangles are
outstanding and the table index never reaches an entry that is still to be
sent. A full record queue lowers ``in_ready``, and at most two beats accepted
before it falls wait in the input registers. The access rules of each memory
are listed in :doc:`interface`.

A group is sent only when its base-triangle box and all its node boxes have been
written. Each bank passes through four states: filling (new groups are placed
in it), closed (no new group, writes still pending), draining and empty. A bank
that drains is never written, and a bank that fills is never read. When the
draining bank is empty and the filling bank holds a finished group, the filling
bank closes and the empty bank starts to fill. The filling bank also closes
when the draining bank is empty and the next group does not fit in the space
left in it. A group is placed in one bank, and the lanes wait only when it does
not fit in the space left in the filling bank, or while the group four triangles
before it still has boxes to be written.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
   * - ``clk``
     - ``clk``
     - 0.909 ns (1.1 GHz)
     - 10 ns
   * - ``apb_clk``
     - ``apb_clk``
     - 5 ns (200 MHz), asynchronous to ``clk``
     - 10 ns

``rst_n`` resets the core domain and ``apb_rst_n`` the APB domain. Both are
asynchronous and active low. Each is synchronised in its own domain. The
domain's port gates take it at once, and its registers take it at the second
edge of the domain's clock after it falls and leave it at the fourth edge after
it rises, so that every register sees it change at the same edge. The
flip-flops take a synchronous reset, and every clock gate is open while its
domain is in reset.

``in_ready``, ``out_valid`` and ``apb_pready`` are low from the moment that
their domain's reset is asserted, with the clock running or stopped, so no port
takes a transfer while the logic behind it is in reset.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - minimum low time
     - derivation
   * - ``rst_n``
     - 40 ns, with both clocks running
     - two ``clk`` periods for the core's registers to enter reset, three
       ``apb_clk`` periods for the APB side to see it and abort its request,
       and the handshake's round trip (three ``clk`` and three ``apb_clk``
       cycles), less the three ``clk`` periods by which the core's registers
       leave reset after ``rst_n`` rises (31.8 ns), rounded up
   * - ``apb_rst_n``
     - 20 ns, with ``apb_clk`` running
     - two ``apb_clk`` edges for the registers to enter reset, one to clear
       the request register and one for the synchroniser's first stage

Both resets may be applied together, in either order and with any overlap.

Reset of one domain alone
-------------------------

A core reset alone clears every triangle in flight, both queues, the banks and
the counters. Outputs in flight are lost; nothing that was accepted before the
reset is sent after it. The APB side sees the core reset through a flag that is
synchronised into ``apb_clk``: it is set at the second ``apb_clk`` edge after
the core's registers enter reset and cleared at the second edge after they
leave it. While the flag is set, an access to a core-domain register (a write of
``MODE`` or ``ERRORS``, a read of ``STATUS``, ``TRIANGLES`` or ``ERRORS``)
completes in its first access cycle with ``apb_pslverr`` high and no effect, and
a request in flight is ended the same way at the edge after the flag is set. When the flag falls, the APB side sends ``MODE``
to the core again. The core keeps ``in_ready`` low until ``MODE`` has arrived.
A core reset never changes the value that ``MODE`` reads back.

An APB reset alone returns ``MODE`` to its reset value, ends any access in
flight without a response, and sends the reset value to the core. Triangles
already accepted keep the mode that they were accepted with.

Modes
=====

The APB domain holds ``MODE`` and sends every written value to the core through
a four-phase request and acknowledge handshake with held data. A ``MODE`` write
completes on APB only when the core has taken the value. The core samples its
copy of ``MODE`` when a triangle's first record beat is accepted, and the
triangle keeps that value through every unit. A triangle whose first beat is
accepted after the core has taken a ``MODE`` write uses the new value, and one
accepted before uses the old one.

``MODE.HOLD`` keeps ``in_ready`` low between triangles, so that software can
stop the input at a triangle boundary and wait for ``STATUS.IDLE``.

An ``ERRORS`` write takes the same handshake. The APB side holds the write's two
clear bits with the request, beside the current ``MODE``, and the core clears
the counts when it takes the request. Only a ``MODE`` write changes ``MODE``,
and no other exchange carries a clear.

Status crosses the same way: a read of a core-domain register sends a request,
the core copies the value into held registers and acknowledges, and the APB side
returns the held value. The held registers of both directions have no reset and
change only when a new request loads them, so a read that completes just before
a core reset is seen returns its valid earlier copy.

Scan
====

The design has full scan with 16 chains: chain 0 holds the ``apb_clk`` domain and
chains 1 to 15 the ``clk`` domain. No chain mixes the clocks. The first stage of
each synchroniser and the reset synchronisers are left out of the chains.
``test_mode`` bypasses the reset synchronisers and ``scan_en`` opens every clock
gate. With ``test_mode`` high, each domain's port gates (``in_ready`` and
``out_valid``, or ``apb_pready``) follow ``rst_n`` or ``apb_rst_n`` at once in
both directions, and the domain's registers are reset at every edge of its
clock at which its reset is low, so a reset pulse that spans no edge of its
clock resets no register. The APB side's flag of the core reset then samples
``rst_n`` at ``apb_clk`` edges. Shift runs at 100 MHz on both clocks.
