=========
Interface
=========

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.1 GHz
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - input beat valid
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - input beat taken at this edge if ``in_valid`` is high
   * - ``in_data``
     - in
     - 256
     - ``clk``
     - record or block beat
   * - ``in_kind``
     - in
     - 1
     - ``clk``
     - 0 record beat, 1 block beat
   * - ``in_last``
     - in
     - 1
     - ``clk``
     - last beat of a triangle
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - output beat valid
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - output beat taken at this edge if ``out_valid`` is high
   * - ``out_data``
     - out
     - 256
     - ``clk``
     - box and tag
   * - ``out_last``
     - out
     - 1
     - ``clk``
     - last beat of a triangle's group
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 200 MHz
   * - ``apb_rst_n``
     - in
     - 1
     - asynchronous
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``apb_clk``
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - read data
   * - ``apb_pready``
     - out
     - 1
     - ``apb_clk``
     - end of the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - error, valid with ``apb_pready``
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional mode; 1 bypasses the reset synchronisers, so that the
       port gates follow each reset at once and the registers see it at their
       clock's edges (specification, Scan)
   * - ``scan_en``
     - in
     - 1
     - static in func
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - per chain
     - scan chain inputs (chain 0 on ``apb_clk``)
   * - ``scan_out``
     - out
     - 16
     - per chain
     - scan chain outputs

A transfer on either stream takes place at a rising edge of ``clk`` at which
valid and ready are both high. The sender holds valid, data, kind and last
until the transfer. ``in_ready`` and ``out_valid`` are low while the core is in
reset, and ``apb_pready`` while the APB domain is in reset.

The stream inputs and outputs are registered at the pins, but ``in_ready``,
``out_valid`` and ``apb_pready`` pass a gate with their domain's asynchronously
asserted reset, as :doc:`specification` requires. They can therefore fall at
any time in the cycle in which that reset is asserted, and the block on the
other side must be reset together with this one or take that fall as
asynchronous. ``out_ready`` is the one input that reaches logic ahead of a
register: it enables the output register and its skid register, so that each
beat is taken exactly once.

APB registers
=============

APB accesses are 32-bit. ``apb_paddr[1:0]`` is ignored. An access starts in
the setup phase on ``apb_psel``, so ``apb_penable`` is not read, and
``apb_pready`` rises in the access phase at the earliest. Write data bits outside
the listed fields are not read. An access to an
address that is not listed, and a write to a read-only register, completes with
``apb_pslverr`` high, reads zero and has no effect. Bits outside the listed
fields read as zero.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - domain
     - fields
   * - 0x000
     - ``CAPABILITY``
     - read
     - APB
     - [7:0] LANES, [11:8] highest level (5), [23:16] record entries (64),
       [31:24] block entries (32)
   * - 0x004
     - ``MODE``
     - read, write
     - core
     - [1:0] DEPTH, deepest node depth sent (reset 3); [8] HOLD (reset 0)
   * - 0x008
     - ``STATUS``
     - read
     - core
     - [0] IDLE, no triangle outstanding and no accepted beat waiting in the
       input registers; [1] HOLDING, ``MODE.HOLD`` is set, no triangle is open
       and the input registers are empty, so ``in_ready`` is low at a boundary,
       whether or not a beat is offered; [14:8] OUTSTANDING, triangles whose
       first record beat the input unit has taken and whose group is not yet
       sent (0 to 64)
   * - 0x00C
     - ``TRIANGLES``
     - read
     - core
     - [31:0] groups sent since the end of the core reset
   * - 0x010
     - ``ERRORS``
     - read, write one to clear
     - core
     - [15:0] malformed triangles, [31:16] dropped beats, both saturating.
       A write with bit 0 set clears the malformed count, and one with bit 16
       set clears the dropped count

``CAPABILITY`` and a ``MODE`` read complete in the first access cycle. ``MODE``
reads the APB copy. A ``MODE`` write, an ``ERRORS`` write and a read of a
core-domain status register wait for the handshake with the core (about three
``clk`` cycles and three ``apb_clk`` cycles). While the APB side's flag of the
core reset is set (from the second ``apb_clk`` edge after the core's registers
enter reset to the second edge after they leave it), such an access completes
in its first access cycle with ``apb_pslverr`` high and no effect.

Every exchange with the core carries the APB copy of ``MODE`` and two clear
bits. A ``MODE`` write sends its write data as the new ``MODE``. Every other
exchange, an ``ERRORS`` write included, sends the current copy, so only a
``MODE`` write changes ``MODE``. The clear bits are bits 0 and 16 of an
``ERRORS`` write and zero in every other exchange (status reads, ``MODE``
writes and the resend of ``MODE`` after a core reset).

An ``ERRORS`` write clears a count at the ``clk`` edge after the one at which
the core takes the request (the clearing edge), and the write completes on APB
after that. A clear of a saturated count clears it. A malformed triangle or a
dropped beat reaches its count at the edge after the one at which the input
unit takes the beat that shows it from its skid buffer. Every count of a beat
taken at or before the edge at which the core takes the request is cleared,
also when it reaches the count at the clearing edge. Every count of a later
beat starts from zero. A read of ``ERRORS`` that starts after the write has
completed returns those later counts, which are zero while no fault has
arrived.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - block queue port
     - input write, decoder read
     - the read wins; the beat waits in the skid buffer
   * - record queue port
     - input write, scheduler read
     - the read wins; the beat waits in the skid buffer
   * - base-triangle table port
     - root box write, drain read
     - the write wins; the drain waits one cycle
   * - hierarchy bank
     - box write, drain read
     - never in one cycle: a bank fills or drains
   * - ``MODE`` in the core
     - handshake update, sampling by a first record beat in the same cycle
     - the beat takes the old value; the write completes after the update
   * - ``MODE`` on APB
     - APB write, resend after a core reset
     - the resend waits for the write's handshake to end and sends the new value
   * - ``MODE`` on APB
     - APB write, ``apb_rst_n``
     - the reset wins; the write is lost without a response
   * - status counters
     - count in the core, copy for a status read in the same cycle
     - the copy holds the value before that cycle's count
   * - ``ERRORS`` count
     - clear, count of a beat taken at the edge at which the core takes the
       request (up to two malformed triangles when one record beat ends one
       triangle and starts the next)
     - the clear wins; the count lands at the clearing edge and is cleared
       with the rest
   * - ``ERRORS`` count
     - clear, count of a beat taken at the clearing edge
     - the beat counts after the clear, which leaves 1 (or 2 for two
       malformed triangles)
   * - ``ERRORS`` count
     - clear, count saturated at 0xFFFF
     - the count clears
   * - ``MODE`` on APB
     - ``ERRORS`` write with any data
     - ``MODE`` is unchanged; the exchange sends the current ``MODE``
   * - ``ERRORS`` write
     - APB write, core reset
     - the reset wins and clears both counts; a write still in flight when
       the APB side's flag of the core reset is set completes with
       ``apb_pslverr`` high, and one that completes before then completes
       normally
   * - ``ERRORS`` write
     - APB write, ``apb_rst_n``
     - the reset wins and the write ends without a response; the counts may
       or may not be cleared
   * - output beat
     - ``out_ready`` with ``rst_n`` falling
     - ``out_valid`` falls with the reset; a beat is either taken before the
       reset or not sent
   * - input beat
     - ``in_valid`` with ``rst_n`` falling
     - ``in_ready`` falls with the reset; a beat taken before the reset is
       discarded by it
   * - dropped beats
     - several faults on one triangle
     - the triangle counts once as malformed
