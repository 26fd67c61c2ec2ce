Interface
=========

This is what the engine shows at its ports and registers, and what the lane
shows at its own pins. It is written to be verified from: every field, order
and latency that a testbench can see is stated here, once. The function behind
the ports (coding, packing, allocation) is in the Specification, sections
"Line coding", "Packed image" and "Slot allocation".

Clocks and resets
-----------------

===========  =========  ==============================================
port         clock      description
===========  =========  ==============================================
``clk``      own        core clock, 1.0 GHz
``rst_n``    async      core reset, active low
``pclk``     own        APB clock, 100 MHz, asynchronous to ``clk``
``presetn``  async      APB reset, active low
===========  =========  ==============================================

Each reset input is synchronized into its own domain by two flip-flops and
then distributed as a registered synchronous reset. Every flip-flop has a
synchronous reset or none. A reset must be held for at least 8 cycles of its
own clock, and both clocks run while it is asserted.

Every port is sampled and driven on the rising edge of its clock. Every
output is driven from a register, and no path runs from an input port to an
output port.

Top ports
---------

All core-side interfaces use valid and ready. A transfer takes place in a
cycle in which both are high. A source holds valid and its payload stable
until the transfer. ``in_ready``, ``cmd_ready`` and ``free_ready`` come from
two-entry skid buffers.

Intake (south edge)

=================  ===  =====  =============================================
port               dir  width  description
=================  ===  =====  =============================================
``in_valid``       in   1      a line is offered
``in_ready``       out  1      the engine takes the line
``in_data``        in   512    the line; word ``w`` (0 to 15) is bits
                               ``32w+31:32w``, byte ``j`` is ``8j+7:8j``
``in_lane``        in   3      lane whose page the line belongs to
=================  ===  =====  =============================================

Write stream (south edge)

=================  ===  =====  =============================================
``wr_valid``       out  1      a 64-byte line of a slot is written
``wr_ready``       in   1      the memory side takes it
``wr_data``        out  512    line data, byte ``j`` in bits ``8j+7:8j``
``wr_addr``        out  40     byte address, a multiple of 64
=================  ===  =====  =============================================

Command, completion and freed slot (west edge)

=================  ===  =====  =============================================
``cmd_valid``      in   1      a page demotion command
``cmd_ready``      out  1
``cmd_tag``        in   8      returned in the completion
``cmd_lane``       in   3      lane that codes the page and owns its slot
``cpl_valid``      out  1      a page is finished
``cpl_ready``      in   1
``cpl_data``       out  64     see "Completion format"
``free_valid``     in   1      a slot is returned to a free list
``free_ready``     out  1
``free_data``      in   32     see "Freed-slot format"
=================  ===  =====  =============================================

APB (west edge, on ``pclk``)

==================  ===  =====  ============================================
``apb_psel``        in   1
``apb_penable``     in   1
``apb_pwrite``      in   1
``apb_paddr``       in   12     byte address; bits 1:0 are ignored
``apb_pwdata``      in   32
``apb_prdata``      out  32     valid in the cycle in which ``apb_pready`` is
                                high; zero otherwise
``apb_pready``      out  1      low while the bank is in reset, and during a
                                counter read until the core answers
``apb_pslverr``     out  1      valid with ``apb_pready``
==================  ===  =====  ============================================

Scan (west edge)

==================  ===  =====  ============================================
``scan_en``         in   1      shift enable, 0 in functional mode
``scan_in``         in   49     chain inputs; chains 0 to 47 are on ``clk``,
                                chain 48 on ``pclk``
``scan_out``        out  49     chain outputs
==================  ===  =====  ============================================

In the RTL the scan outputs are driven low and the scan inputs are unread. The
chains are stitched after placement (see the Specification, "Scan").

Page transfer
-------------

A page is one command and 64 intake lines. The host sends the command first,
and sends a page's lines only after its command has been accepted. Lines for
one lane arrive in the order of that lane's commands. Lines of different lanes
may interleave freely.

A command that ``cmd_ready`` accepts always reaches its lane, whatever the
host sends for other lanes. ``cmd_ready`` can fall for every lane once one
lane has three or more accepted commands whose pages have not started, and
rises again as that lane starts pages, so a host that holds one lane's lines
back may also hold up commands for the others.

The engine keeps, for each lane, the number of lines owed: 64 for each
accepted command, less one for each accepted line. The count is taken in the
cycle in which a line is accepted, so a line accepted before its lane's next
command is owed none. A line for a lane that is owed none is accepted at the
normal rate, discarded, and sets that lane's ``LINE_DROPPED`` error bit. This covers a host that keeps offering lines of a
page that a core reset has dropped: after a core reset the host must abandon
every page that it had started and send each again with a new command.

The intake carries one line a cycle when consecutive lines rotate over at least
four lanes. A single lane takes one line every four cycles on average, and
``in_ready`` falls when the line at the head of the intake is for a lane that
has no free line buffer.

Write ordering. Each lane's writes leave in the order of its pages, and a
page's lines leave in address order. Writes of different lanes interleave in
an order that is free. The engine never writes outside the slot that it
reports in the completion.

Completion ordering. Each lane's completions leave in the order of its
commands. Completions of different lanes interleave in an order that is free.
For outcomes "packed" and "raw", the completion's ``cpl_valid`` rises only
after the write-stream transfer of the page's last line, at the earliest in
the cycle after it. Completions with outcomes "no slot" and "disabled" wait
for no write. From release 1.1 on, a completion of lane L with outcome "no
slot" sets ``NO_SLOT`` bit L of ``ERROR`` when it is transferred on the
completion port.

Completion format

=========  =====  ===========================================================
bits       name   description
=========  =====  ===========================================================
7:0        tag    the command's ``cmd_tag``
10:8       lane   the command's ``cmd_lane``
12:11      outc   0 packed, 1 raw, 2 no slot, 3 disabled
15:13      class  slot class used (packed, raw); class requested (no slot);
                  0 (disabled)
55:16      addr   byte address of the slot (packed, raw); 0 otherwise
63:56      lines  64-byte lines written: 7 to 56 (packed), 64 (raw), 0 otherwise
=========  =====  ===========================================================

Freed-slot format

=========  =====  ===========================================================
bits       name   description
=========  =====  ===========================================================
2:0        lane   lane whose free list takes the slot
5:3        class  slot class, 0 to 7 (slots of 512 to 4,096 bytes)
31:6       index  slot position in 512-byte units from the lane's base
=========  =====  ===========================================================

A slot's byte address is ``(LANE_BASE + index) * 512``, with the sum taken
modulo 2\ :sup:`31`, so that the address has 40 bits.

A free for a lane whose status ``ENABLED`` is 0, or for a full list, is
accepted, dropped, and sets that lane's ``FREE_DISABLED`` or ``FREE_OVERFLOW``
error bit. ``ENABLED`` is the lane's own state when it takes the free, a few
cycles after the transfer. A free that the lane takes before a disable empties
its lists is emptied with them and sets no bit.

A free transferred no later than the intake transfer of a page's last line is
in its list for that page's allocation. One transferred after that line may or
may not be. This holds for a free that the port takes with no other free in
the 16 cycles before it. A free that waits behind earlier frees reaches its
list later by the cycles that it waited.

Registers
---------

The bank runs on ``pclk``. Accesses take two cycles (setup and access) with no
wait state, except counter reads. An unmapped address completes with
``apb_pslverr`` high, reads as 0 and changes nothing. Writes to read-only
registers do the same. Bits that no field defines read as 0, and writes to
them are ignored.

=======  ==================  ====  ===========================================
offset   name                type  description
=======  ==================  ====  ===========================================
0x000    ``LANE_ENABLE``     RW    bit L enables lane L; reset 0
0x004    ``LANE_STATUS``     RO    bits 7:0 ``ENABLED``, bits 15:8 ``BUSY``,
                                   bit 16 ``CORE_RESET``, each synchronized
                                   to ``pclk``
0x008    ``ERROR``           W1C   sticky; bits 7:0 ``FREE_OVERFLOW``, 15:8
                                   ``FREE_DISABLED``, 23:16 ``LINE_DROPPED``,
                                   31:24 ``NO_SLOT`` (from release 1.1 on),
                                   one bit a lane; reset 0
0x100    ``PAGES_DONE``      RO    0x100 + 4L: completions sent by lane L
                                   (counter)
0x120    ``LINES_WRITTEN``   RO    0x120 + 4L: write-stream lines of lane L
                                   (counter)
0x140    ``LINES_IN``        RO    intake lines accepted (counter)
0x144    ``COMMANDS``        RO    commands accepted (counter)
0x200    ``LANE_BASE``       RW    0x200 + 4L: bits 30:0, lane L's region base
                                   in 512-byte units; reset 0
=======  ==================  ====  ===========================================

``ENABLED`` is the core's own state of a lane: it rises when the core sees the
lane's enable rise, and falls only when the core sees the enable low, the
lane has finished every page that it had started, and its free lists are
empty again. ``BUSY`` is high while a page accepted for the lane (from its
command) has not completed, or the lane holds a write or completion that has
not left the engine. ``CORE_RESET`` is high while the core
is in reset.

Write rules, each checked in the setup cycle against the register state and
the synchronized status:

* A write to ``LANE_BASE`` L completes with ``apb_pslverr`` and changes nothing
  when ``LANE_ENABLE`` bit L is 1 or ``ENABLED`` bit L is 1.
* A write to ``LANE_ENABLE`` that sets a bit L that is now 0 while ``ENABLED``
  bit L or ``BUSY`` bit L is still 1 (the lane has not finished its disable,
  or pages commanded for it have not completed) completes with
  ``apb_pslverr`` and changes nothing, for every lane.
* Clearing an enable bit is always accepted.
* ``ERROR`` bits are cleared by writing 1. An error event in the same cycle as
  the clear leaves the bit set.

Software therefore changes a lane's base in this order: clear its enable bit,
wait for ``ENABLED`` and ``BUSY`` bit L to read 0, write the base, set the
enable bit, and then supply the lane's free slots again, because a disable empties the free
lists.

Counters are 32 bits, held in the core and counting modulo 2\ :sup:`32`. A
read sends a request to the core, which samples the counter and answers. A
counter read counts the transfers up to the last ``clk`` edge at or before the
``pclk`` edge that ends its setup phase. A read whose setup phase ends before
the third ``pclk`` edge after the first edge that samples ``presetn`` high
counts the transfers up to the last ``clk`` edge at or before that third
edge. On silicon the synchronizer may move either point by a ``clk`` cycle.
The access ends with ``apb_pready`` when the answer arrives, at most eight
``pclk`` cycles after its setup cycle. A counter read while ``CORE_RESET``
reads 1, or while the core enters reset before it answers, completes with
``apb_pslverr`` and reads 0. Counters restart at 0 after a core reset.

A read returns the register as it stands in the read's setup cycle. The bank
registers the read data at the ``pclk`` edge that ends the setup phase and
drives it through the access phase. A write takes effect at the edge that
ends its access phase. An access whose setup phase ends before the third
``pclk`` edge after the first edge that samples ``presetn`` high is taken up
at that third edge, as the bank leaves reset: its write rules are checked, and
its read data taken, in the cycle that ends at that edge, not in its setup
cycle.

Every ``ERROR`` bit, ``NO_SLOT`` included, is set with the same timing. The
core collects error events and passes them to the bank together once every 32
``clk`` cycles. Number the ``clk`` edges from the first edge that samples
``rst_n`` high, as edge 0. A round ends at each edge ``4 + 32n`` (n = 0, 1, 2
and so on), the first one a cycle after the logic leaves reset, and the count
starts again after every core reset. An event joins the round that ends at
the first such edge ``E`` with ``E >= t + k``, where ``t`` is the edge of the
port transfer that causes the event and ``k`` depends on the bit:

=================  ===================  ===  ==============  ==============
bits               transfer at edge t   k    last t mod 32   t to E
                                             of a round      (clk cycles)
=================  ===================  ===  ==============  ==============
``FREE_OVERFLOW``  the free             10   26              10 to 41
``FREE_DISABLED``  the free             10   26              10 to 41
``LINE_DROPPED``   the intake line      4    0               4 to 35
``NO_SLOT``        the completion       3    1               3 to 34
=================  ===================  ===  ==============  ==============

The bit is set at the third rising edge of ``pclk`` after ``E``. A read whose
setup cycle starts at that edge or later returns the bit as 1, and a read whose
setup cycle starts earlier does not see the event. In simulation a ``pclk``
edge at the same instant as ``E`` does not count. On silicon the
synchronizer may take the change at a ``pclk`` edge close to ``E`` or at the
next one.

For example, a line that is dropped at edge 32 joins the round that ends at
edge 36, and its bit can be read from the third ``pclk`` edge after edge 36.
A line dropped at edge 33 waits for edge 68. From the transfer, the bit
therefore reads as 1 after k ``clk`` cycles plus more than two ``pclk``
cycles at the earliest, and after k + 31 ``clk`` cycles plus three ``pclk``
cycles at the latest (just over k + 20 ns to k + 61 ns at 1 GHz and 100 MHz).

The values of k for a line and a free hold on an otherwise idle engine: no
page in flight, and nothing accepted on the intake or the freed-slot port in
the 16 cycles before the transfer. A line or free that waits behind earlier
traffic, or a free that meets an allocation or the emptying of its lane's
lists, sets its bit later by the cycles that it waited. A completion's event
never waits.

An event whose round has not ended is lost when the core enters reset: the
round that ends at edge ``E`` still reaches the bank only when the first edge
that samples ``rst_n`` low is ``E - 4`` or later. Bits already set are kept
through a core reset. An APB reset clears every bit, and an event whose round
ends while the bank is in reset is not shown.

Lane enable and base
--------------------

The base that a lane uses crosses to the core as held data. The core captures
``LANE_BASE`` L on the rising edge of the synchronized enable, and keeps that
copy until the lane is disabled and idle. A page is coded, allocated and
written with the base that the lane held when the page started. The write
rules above keep ``LANE_BASE`` stable whenever the core may capture it.

A page is coded only if the lane's synchronized enable and ``ENABLED`` are
both 1 as the page starts in the lane, before its first line reaches the
coder. On an otherwise idle lane the page is coded if ``enable`` is sampled
high at the later of the edges that sample its command and its first line at
the lane pins (see "Lane pins") and at the next edge, and completes as
"disabled" otherwise. A page that waits behind an earlier page of its lane is
decided when it starts, which the pins don't show, so an enable change while
it waits may go either way.

A page whose command reaches a lane that is not enabled is consumed from the
intake at the normal rate and completes as "disabled" with nothing written, so
a disabled lane never blocks the intake or the command queue. When a lane's
enable falls, the lane empties its free lists and drops ``ENABLED`` once the
pages that it had started have completed. Pages that it has not started
complete as "disabled" before or after that, and ``BUSY`` stays high until
they have.

Reset of one domain alone
-------------------------

Core reset (``rst_n`` low, ``presetn`` high):

* Every page in flight is dropped, with its command, lines, writes and
  completion. Every queue and free list is emptied, and the line counts owed
  return to 0.
* The reset passes through the core's reset synchronizer, so the logic
  enters reset three ``clk`` cycles after the first edge that samples
  ``rst_n`` low, and leaves it three cycles after the first edge that samples
  it high. ``in_ready``, ``cmd_ready`` and ``free_ready`` are low, and
  ``wr_valid`` and ``cpl_valid`` are low, from at most four cycles after the
  first edge that samples ``rst_n`` low until at most eight cycles after the
  first edge that samples it high. A transfer accepted in the cycles before
  the logic enters reset is dropped with the rest. The first cycle in which
  ``in_ready``, ``cmd_ready`` or ``free_ready`` is high again accepts a
  transfer normally.
* The register bank keeps its contents. ``LANE_STATUS`` shows ``CORE_RESET``,
  and counter reads complete with ``apb_pslverr``. Error events that the core
  has collected and not yet passed to the bank are lost (see "Registers").
* After the reset, each lane whose enable bit is 1 captures its base again on
  its synchronized enable, which the core sees rise as it leaves reset. The
  host must supply the free slots again.

APB reset (``presetn`` low, ``rst_n`` high):

* The bank returns to its reset values: every enable bit and base is 0, and
  the error bits are cleared. ``apb_pready`` is low from at most four
  ``pclk`` cycles after the first edge that samples ``presetn`` low until the bank leaves reset, at
  most eight cycles after the first edge that samples it high. The host must
  not start an access while ``presetn`` is low. An access may start in the
  first cycle after ``presetn`` rises: the bank takes it up in its access
  phase once it leaves reset, and completes it normally. "Registers" gives
  the cycle whose state such an access reads and is checked against.
* Each lane sees its enable fall. It finishes the pages that it has started
  with the base that it captured, completes the others as "disabled", empties
  its free lists and drops ``ENABLED``. The intake, write stream and
  completion port keep running.

Lane pins
---------

The lane is placed eight times, as ``u_lane0`` to ``u_lane7``. All its pins
face the spine on one long edge, and every pin is registered inside the lane.
Every channel from the spine to the lane and back is credit based: a sender
holds one credit for each free entry at the receiver, sends a transfer only
with a credit in hand, and the receiver returns a one-cycle credit pulse when
it frees an entry. The credits that each sender holds after reset are given
below.

====================  ===  =====  ============================================
pin                   dir  width  description
====================  ===  =====  ============================================
``clk``               in   1      core clock, ungated
``rst_n``             in   1      registered synchronous reset from the
                                  spine, held low for at least 8 cycles. Every
                                  output but ``wr_addr``, ``wr_data`` and
                                  ``cpl_data`` is low from at most the third
                                  edge that samples it low
``wake``              in   1      high from at least two cycles before each
                                  line, command or free reaches the lane's pins
                                  until the cycle of that transfer
``line_valid``        in   1      a line for this lane
``line_data``         in   512    the line
``line_credit``       out  1      a line buffer entry is free (4 credits)
``cmd_valid``         in   1      a page command for this lane
``cmd_tag``           in   8
``cmd_credit``        out  1      a command entry is free (2 credits)
``free_valid``        in   1      a freed slot for this lane
``free_class``        in   3
``free_index``        in   26
``free_credit``       out  1      a free entry is free (2 credits)
``wr_valid``          out  1      a write-stream line
``wr_last``           out  1      last line of its page
``wr_addr``           out  40
``wr_data``           out  512
``wr_credit``         in   1      the spine freed a write entry (2 credits)
``cpl_valid``         out  1      a completion, without its lane field
``cpl_data``          out  61     the completion format's bits 7:0 and 63:11,
                                  in that order from bit 0
``cpl_credit``        in   1      the spine freed a completion entry
                                  (2 credits)
``base``              in   31     captured base, stable while ``enabled`` is 1
``enable``            in   1      synchronized enable bit
``enabled``           out  1      ``ENABLED`` status
``busy``              out  1      ``BUSY`` status. It stays high until every
                                  write and completion credit has come back
``ev_free_overflow``  out  1      one-cycle pulse: a free into a full list
``ev_free_disabled``  out  1      one-cycle pulse: a free while not enabled
``scan_en``           in   1
``scan_in``           in   6      lane chains 0 to 5
``scan_out``          out  6
====================  ===  =====  ============================================

A page's lines may reach the lane before its command, up to the four line
credits. The lane holds them until the command arrives.

The spine captures ``base`` for the lane on the rising edge of the
synchronized enable, and only while the lane's ``enabled`` is 0, which the
register bank's write rules guarantee. The lane keeps its clock gate open
while ``rst_n`` is low and for one cycle after, while ``wake`` is high, while
``enable`` differs from ``enabled``, and while it is busy or holds a credit
that has not come back.
