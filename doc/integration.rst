Integration notes
=================

The engine is one hard block, ``engine``, 806.058 x 360.720 um on ASAP7,
with its eight lanes (``u_lane0`` to ``u_lane7``) placed inside it. It runs
its core at 1.0 GHz on ``clk`` and its register bank at 100 MHz on ``pclk``.
What it does at its ports and registers is in the Interface document. How it
is built and sized is in the Specification.

Hand-off views
--------------

Every view is built by make from a clean checkout of the repository.

===========  ================================================================
view         contents
===========  ================================================================
GDS          the engine with the eight lanes merged in
LEF          the engine's abstract (outline, pins, blockages), and the lane's
Liberty      the engine's timing model at the slow, typical and fast corners
netlist      the routed Verilog netlist of the engine and of the lane, with
             scan stitched
SPEF         parasitics of the engine and of the lane at each corner, the
             lane's to be read once for each of its eight instances
SDC          the engine's constraints in the functional mode (``func``) and
             the shift mode (``shift``)
===========  ================================================================

Clocks and resets
-----------------

===========  ===========================  ===================================
port         clock or reset               requirement
===========  ===========================  ===================================
``clk``      core clock, 1.0 GHz          enters at the centre of the south
                                          edge
``pclk``     APB clock, 100 MHz,          enters on the west edge
             asynchronous to ``clk``
``rst_n``    core reset, active low,      held for at least 8 ``clk``
             asynchronous                 cycles with ``clk`` running
``presetn``  APB reset, active low,       held for at least 8 ``pclk``
             asynchronous                 cycles with ``pclk`` running
===========  ===========================  ===================================

In the shift mode both clocks run at 100 MHz. The insertion delay from the
``clk`` pin to the engine's flops and memories is at most 595 ps at the slow
corner, with at most 100 ps of skew. The chip's tree should be balanced
against the latency in the engine's Liberty view. The engine is timed with
30 ps of setup and 10 ps of hold uncertainty on ``clk``, which must cover the
chip's jitter.

Each reset can be applied alone. Both resets are synchronized inside the
engine, so they need no timing relation to the clocks or to each other. What
each does is in the Interface, "Reset of one domain alone".

Pins and port budgets
---------------------

===================================  =====  =========  ==========  ===========
interface                            pins   edge       layers      budget
===================================  =====  =========  ==========  ===========
intake                               517    south      M7          400 ps
write stream                         554    south      M7          450 ps
command                              13     west       M4, M6      550 ps
completion                           66     west       M4, M6      550 ps
freed slot                           34     west       M4, M6      550 ps
APB                                  81     west       M4, M6      4.5 ns
scan (shift mode)                    99     west       M4, M6      4.5 ns
``clk``                              1      south      M7
``pclk``, ``rst_n``, ``presetn``     3      west       M4, M6
===================================  =====  =========  ==========  ===========

The budget is the time that the chip may use outside the engine, as input
delay and as output delay. It counts from the mean clock arrival at the
engine's port registers. Minimum delays are 0, so the engine holds any signal
that changes no earlier than that clock edge. The engine is timed with a
BUFx4 cell driving each input and 5 fF on each output. The south pins sit in
the middle 274 um of the edge, and the west pins within the 80 um
of the engine's central spine.

The engine uses M1 to M7 for signals and M8 and M9 for its grid over its whole
area, so the chip routes around it.

Power hook-up
-------------

The engine has one supply (``VDD``, ``VSS``) with no switching or retention.
Its grid ends in M8 and M9 straps across the die, and it expects to be fed by
bumps directly above it, on a 50 um pitch for each rail with 16 um pads (about
90 bumps a rail). The static drop was budgeted as 3% from the bumps down (1.0%
inside a lane and 2.0% in the top), so the package's drop comes on top. If the
chip feeds the engine from its own grid instead, the top's share has to be
analysed again.

The 72 memories draw 137.6 mW at full rate (2.0 mW for each of the 64 256x64
macros and 1.2 mW for each of the eight 256x32). Standard-cell power comes from
the workload run of the testbench. Idle standard-cell power is held to 15% of
full load, by clock gating alone; the routed engine (run L) draws 12.5 mW of
standard-cell power in the workload's idle window against 98.7 mW in its busy
one (12.6%), at the typical corner.

Scan hook-up
------------

The engine has full scan with 49 chains on ``scan_in[48:0]`` and
``scan_out[48:0]``, enabled by ``scan_en``. Chains 0 to 47 are clocked by
``clk`` and chain 48 by ``pclk``, and none holds more than 2,000 flops. Both
clocks shift at 100 MHz. Every scan flop inverts, so a chain of odd length
returns its input inverted. ``scan_en`` must be 0 in functional operation.
The chain lengths come with the netlist. Chain 48 must not be joined to a
``clk`` chain without a lockup stage.

Software sequences
------------------

Bring-up, after both resets:

1. Write ``LANE_BASE`` for each lane that will be used.
2. Set those lanes' bits in ``LANE_ENABLE``.
3. Wait until their ``ENABLED`` bits in ``LANE_STATUS`` read 1.
4. Supply each lane's free slots on the freed-slot port, up to 32 for each
   class. A free sent before ``ENABLED`` reads 1 is dropped and sets
   ``FREE_DISABLED``.
5. Send commands, each followed by its page's 64 lines.

Base change of lane ``L``:

1. Clear bit ``L`` of ``LANE_ENABLE``. Pages that the lane has started finish
   with the old base, and the others complete as "disabled" and must be sent
   again.
2. Wait until ``ENABLED`` bit ``L`` reads 0. The lane's free lists are then
   empty.
3. Write ``LANE_BASE`` ``L``, set bit ``L`` of ``LANE_ENABLE`` and wait for
   ``ENABLED`` bit ``L`` to read 1.
4. Supply the lane's free slots again.

A base or enable write made too early completes with ``apb_pslverr`` and
changes nothing, so software can check each write's response.

After a core reset, every page in flight is lost. The host abandons each page
that it had started and stops sending its lines (any that still arrive are
dropped and set ``LINE_DROPPED``). Once ``CORE_RESET`` reads 0 and the enabled
lanes show ``ENABLED`` again, it supplies the free slots again and resends the
pages with new commands. The registers keep their values, and the counters
restart at 0.

After an APB reset, every enable and base reads 0. The lanes finish the pages
that they had started with their captured bases and complete the others as
"disabled". Software waits until every ``ENABLED`` bit reads 0, then repeats
the bring-up and resends the "disabled" pages.

Known limits
------------

* The intake carries one line a cycle only when consecutive lines rotate over
  at least four lanes. One lane alone takes a line every four cycles.
* Each lane keeps at most 32 free slots for each class. A further free is
  dropped and sets ``FREE_OVERFLOW``.
* A page that finds no free slot in its class or any larger one completes as
  "no slot" with nothing written, and the host has to place it elsewhere or
  send it again.
* Pages that pack above 3,584 bytes are stored raw in a 4 KB slot.
* Completions and writes of different lanes interleave in no fixed order.
* A counter read takes at most eight ``pclk`` cycles and fails with
  ``apb_pslverr`` during a core reset.
* Only the functional and shift modes are timed. There is no at-speed capture
  mode.

Status of the delivery
----------------------

Both levels have a routed layout and a GDS, and the lane's views (LEF,
Liberty for the slow, typical and fast corners, netlist and SPEF) are written
from its routed layout, one corner a session. The lane is signed off (SIGNOFF
PASS on lane run m). The top's whole sign-off run (engine run L) failed on
setup at the slow corner, by 8.4 ps on the write-stream ready input, and on
the static drop of VDD, 2.23% against 2%. The flow's next layout (run M)
clears the setup miss in sign-off's own timing, but has not had a whole run,
so the block is not signed off. The README gives each target against its
measured figure and the run behind it, and the open items are listed with the
sign-off configurations. The line-to-drain latency is 291 cycles
(Specification, "Latencies").
