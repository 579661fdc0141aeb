=============
Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan. Each finding below came with a failing case that
was worked by hand. The table gives the fix that the specification now carries
and the test or run that covers it. Test names are runs of the top-level
testbench (``+test=NAME``) or checks of the sign-off configuration.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 30 32

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The drain started at the root write, but the scheduler writes the root
       ahead of the last node boxes. A level-3 group drained four stale beats,
       and a level-5 group read a bank while it was still written.
     - serious
     - A group drains only when its root and all its node boxes are written.
       Banks change over at group boundaries, and no bank is read and written
       in one cycle.
     - ``directed`` (level-3 triangles straight after reset and back to back,
       scoreboard against the model), ``workload``
   * - 2
     - Rounding to nearest ahead of the lanes lost the exact value. Scale
       ``2^-30`` with bias 1.0 gave a box maximum of 1.0 below the exact
       ``1 + 2^-30``.
     - serious
     - Offsets, positions and directions are intervals with outward rounding
       (Arithmetic).
     - model self-test (exact rational arithmetic, adversarial cases);
       ``directed``
   * - 3
     - Levels 0 to 2 reduced all 45 slots. Level 1 with six heights of 1500 and
       the other slots 0 gave the range 0 to 1500.
     - serious
     - The specification lists the used slots per level, and the min-max tree
       masks the rest.
     - ``directed`` (levels 0 to 2, plain and predicted, padding 0 and 2047);
       model self-test
   * - 4
     - Under long back-pressure, sequence 256 overwrote undrained table entry 0.
     - serious
     - A record-queue entry is held until its group has been sent, so at most 64
       triangles are outstanding.
     - ``backpressure`` (``out_ready`` low for 2,000 cycles over 300 level-0
       triangles, and a level-5 group followed by level-0 triangles)
   * - 5
     - With one group per bank, the repeating levels 5, 3, 3 stalled the lanes
       for about 68 cycles in three triangles.
     - minor
     - A bank collects further groups while the other drains.
     - ``mixed`` (levels 5, 3, 3 repeating, cycle count)
   * - 6
     - A registered ``in_ready`` or ``out_valid`` stayed high after ``rst_n``
       fell, so one more transfer took place.
     - serious
     - ``in_ready``, ``out_valid`` and ``apb_pready`` pass one AND gate with the
       asynchronously asserted reset of their domain.
     - ``resets`` (reset at random phases with the clock running and stopped)
   * - 7
     - Flip-flops with a synchronous reset behind a closed clock gate were not
       reset, so an old output beat survived a reset.
     - serious
     - Every clock gate is open while its domain is in reset.
     - ``resets`` (reset while ``out_valid`` is held with ``out_ready`` low);
       gate-level simulation from random starts
   * - 8
     - After a core reset alone the mode copies differed, and an APB access
       racing a core reset waited for ever.
     - serious
     - The APB side keeps a synchronised core-reset flag, ends accesses with an
       error while it is set, and sends ``MODE`` again when it falls. The core
       holds ``in_ready`` low until ``MODE`` arrives.
     - ``resets``, ``reset_sweep`` (``rst_n`` at each cycle of a ``MODE`` write)
   * - 9
     - The SRAM Liberty charges about 3 mW per SRAM at 1.1 GHz, and sign-off
       adds the specification's figure on top.
     - serious
     - Power and IR read a run-time copy of the SRAM Liberty without that
       internal power, so the specification's 2 mW and 1.2 mW are the whole
       SRAM power.
     - sign-off power and IR (``macro_power_mw``)
   * - 10
     - The base-table macros could face the output unit only with a quarter
       turn, which leaves their M4 supply pins parallel to the M5 straps.
     - serious
     - Macros are placed in R0, MY, MX or R180 only.
     - floorplan check in CI; ``signoff run --early``
   * - 11
     - 260 input pins did not fit the west gap on one layer.
     - minor
     - ``in_*`` pins on M4 and M6.
     - floorplan check in CI (pins in the gap)
   * - 12
     - The throughput table miscounted the block queue and left out the
       record queue.
     - minor
     - Corrected table. The record is read once per triangle into registers.
     - ``workload`` at the chosen lane count

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 30 32

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 13
     - With ``out_ready`` registered at its pin, the output register cannot know
       in time whether its beat was taken, so a beat is sent twice or lost.
     - serious
     - ``out_ready`` drives the load enable of the output register and its skid
       register through logic, timed within its 562 ps. ``out_valid``,
       ``out_data`` and ``out_last`` stay registered.
     - every run (the testbench's scoreboard and its hold assertion under random
       ``out_ready``)
   * - 14
     - A lane that takes the lower direction end whatever the offset's sign gives
       too small a box for a negative offset. Level 3, x positions 0, x
       directions 1, ``1 + 2^-10`` and 1, scale 0 and bias -1: the exact minimum
       ``-(1 + 2^-11)`` lay outside.
     - serious
     - Each end is chosen by the signs of both intervals. Directions are exact
       weighted sums rounded once, and offsets one rounding of an exact value,
       so neither interval contains zero inside.
     - model self-test with this case; ``directed``
   * - 15
     - With no stated input order, a fetch stage that sends 64 records ahead of
       their blocks fills the record queue and the block hangs.
     - serious
     - A triangle's blocks follow its record directly. A record beat where a
       block beat is expected ends the triangle as malformed and starts the
       next one, so the stream never hangs.
     - ``malformed`` (records sent ahead of their blocks)
   * - 16
     - A core reset during a status read could return cleared or mixed data
       without an error.
     - serious
     - The held crossing registers have no reset and change only when a new
       request loads them.
     - ``resets`` (core reset during a status read)
   * - 17
     - "At a triangle boundary" did not say which triangle first uses a new
       mode.
     - serious
     - ``MODE`` is sampled when a triangle's first record beat is accepted and
       travels with the triangle. A ``MODE`` write completes only after the core
       has the new value.
     - ``modes`` (``MODE.DEPTH`` changes with triangles in flight)

Release 1.3 review
==================

The release 1.3 paragraph of the plan (``ERRORS`` write-one-to-clear, made as an
ECO on release 1.2's final database) was reviewed by one reader who had the
requirements, the plan and the release 1.2 design. The findings keep the
numbers that the review gave them.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 30 32

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 13
     - Release 1.2 loads ``apb_pwdata[1:0]`` and ``[8]`` into the APB copy of
       ``MODE`` on every write that completes. With ``MODE`` at 0x003, a write
       of 0xFFFF_FFFF to ``ERRORS`` would read back 0x103 and send HOLD 1 to
       the core, and 0x0001_0001 would set DEPTH 1 and cut a level-5 group to
       5 boxes.
     - serious
     - Only a ``MODE`` write, decoded from the held register number, updates
       the copy. An ``ERRORS`` write sends the current ``MODE``.
     - ``errors`` (writes of 0xFFFF_FFFF and 0x0001_0001 with ``MODE`` read
       back, a status read and a core reset, then a level-5 triangle checked
       against the model); ``modes``
   * - 14
     - The release 1.2 database is filled, so a new cell has no free site, and
       removed filler fails the frozen placement check as a removed start cell.
     - serious
     - Filler is removed only where new cells go and is put back after
       routing. Filler, new cells and the logic that the patch leaves without
       a load are excepted in ``[frozen]`` with the reason.
     - ECO run record: the frozen check's ``cells_removed`` and
       ``cells_moved``
   * - 15
     - ``apb_pwdata[16]`` is unread in release 1.2 and has no port buffer.
       Wired straight to new logic it fails the port buffer check, and with a
       minimum input delay of 0 the same structure missed hold by 5.6 ps at SS
       in run 11.
     - serious
     - A port buffer at the pin, the hold step of release 1.2's ECO (one
       corner and mode per session) on the new nets and scan links, and
       ``apb_pwdata[16]`` off the unread-input list.
     - sign-off of ``micromesh_bounds_errors``: port buffers, hold at SS, TT
       and FF in func and shift
   * - 16
     - The router moves neighbouring wires, so "routes only the nets it
       touched" cannot be held, and the margins of release 1.2 are thin
       (6.4 ps at the port registers, 8.9 ps of hold at FF, 11.6 ps of setup
       at SS) beside the new logic at the ``in_*`` port registers.
     - serious
     - The layout is extracted again after routing, and setup, hold and the
       port registers' clock arrival are judged one corner and mode at a time
       and repaired before sign-off. The nets rerouted are reported.
     - ECO run record: slack per corner and mode, port registers' arrival
       before and after, ``nets_rerouted`` from the frozen check
   * - 17
     - The held clear bits cross from ``apb_clk`` to ``clk`` with no crossing
       entry, since release 1.2's qualified entry ends at
       ``core_side.mode_*``.
     - minor
     - A qualified entry for ``apb_side.held_clear_*`` to
       ``core_side.clear_*``.
     - sign-off crossings of ``micromesh_bounds_errors``
   * - 18
     - A saturated dropped count gets no clock edge for a clear, since its
       clock gate opens only on reset or on a drop below 0xFFFF.
     - minor
     - The clear opens the counters' clock gates.
     - ``errors`` (both counts saturated, each cleared alone and read back);
       sign-off equivalence
   * - 19
     - The start database was not named, and release 1.2's database before its
       own ECO fails slew at FF (322 ps against 320 ps).
     - minor
     - The ECO starts from the final ``eco`` variant of release 1.2 and writes
       the ``errors`` variant.
     - ``frozen.start`` of ``micromesh_bounds_errors``
   * - 20
     - "Nearest clock leaf" and "a chain beside its neighbours" would mix
       clocks, because the APB-side clear bits sit next to ``clk`` flip-flops
       of the core side.
     - minor
     - Each new flip-flop joins a leaf and a chain of its own clock (chain 0
       for ``apb_clk``).
     - scan shift check through all 16 chains on the ECO database; sign-off
       clocks
