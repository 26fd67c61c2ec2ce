Far-tier page compression engine: specification
===============================================

The engine takes the 4 KB pages that a CXL memory expander demotes to its far
tier, compresses each page line by line, and packs it into a variable-size
slot of the far-tier region of one DDR5 subchannel. Pages that do not pack
into 3.5 KB are stored raw in a 4 KB slot. The engine is built on ASAP7 at
1.0 GHz as two levels: one lane, hardened once and placed eight times (one per
subchannel of the four-channel expander), and a top that holds the shared
logic.

The ports, registers, field formats and ordering rules are in the Interface
document. This document describes how the engine works and why it is sized
as it is.

Data flow
---------

A host sends a demotion command (a tag and a lane) and then the page's 64
lines of 64 bytes on the 512-bit intake. The top queues the command for its
lane, broadcasts each line along the spine to that lane, merges the lanes'
writes onto the 512-bit write stream, and returns one 64-bit completion a page.
Slots come back to the engine on the freed-slot port, and each lane keeps
eight free lists of them, one per slot class.

A lane codes one 128-bit beat (four 32-bit words) a cycle, so a line takes
four cycles and a page 256. It keeps the raw lines and the packed image of
the page in two of its four 4 KB buffers. When the last line is coded the lane
knows the packed size, chooses the slot class, takes a slot from that class's
free list, and drains either the packed image or the raw window into the slot.

Line coding
-----------

A line is sixteen 32-bit words, word ``w`` being intake bits ``32w+31:32w``.
Beat ``b`` (0 to 3) holds words ``4b`` to ``4b+3``. Each line is coded in
three ways at once, and the smallest wins.

Dictionary mode. Each lane keeps a dictionary of ``DICTIONARY_DEPTH`` recent
words of the page, with entry 0 the newest. It is emptied at the start of
every page. Words are taken in page order, and each word is coded against the
dictionary as it stands after every earlier word of the page has been taken,
including the earlier words of its own beat. The first rule that applies
gives the code:

1. The word is zero: code "zero". The dictionary is unchanged.
2. An entry equals the word: code "full match" with the lowest such entry
   number. The dictionary is unchanged.
3. An entry equals the word in bits 31:8: code "upper-24 match" with the
   lowest such entry number, and the word's bits 7:0. The word is pushed.
4. An entry equals the word in bits 31:16: code "upper-16 match" with the
   lowest such entry number, and the word's bits 15:0. The word is pushed.
5. Otherwise: code "literal" with the whole word. The word is pushed.

A push puts the word in entry 0 and moves every entry up by one. The entry
that moves past ``DICTIONARY_DEPTH - 1`` is lost. Empty entries match
nothing. Pushes happen whatever mode the line finally takes, so the dictionary
depends only on the words of the page.

Entry numbers are therefore those that a decoder sees when it rebuilds the
dictionary word by word. For example, with a full dictionary whose entry
``DICTIONARY_DEPTH - 1`` holds X, the beat (A, X, 0, 0x12) with A new codes A
as a literal, which pushes A and loses X, so X is then a literal too.
0x00000012 then matches nothing (zero words are never pushed) and is a
literal.

The codes, with ``I = log2(DICTIONARY_DEPTH)`` index bits:

================  ======  ==================================  ==============
code              prefix  payload after the prefix            bits (I = 4)
================  ======  ==================================  ==============
zero              0,0     none                                2
full match        1,0     entry (I bits)                      6
upper-24 match    1,1,0   entry (I bits), word bits 7:0       15
upper-16 match    1,1,1   entry (I bits), word bits 15:0      23
literal           0,1     word bits 31:0                      34
================  ======  ==================================  ==============

The prefix bits are listed in stream order. A dictionary line costs 2 bits of
header plus its sixteen codes, 34 to 546 bits.

Base-plus-delta mode. The base is word 0 of the line. The mode applies when
every word ``w`` of the line gives a difference ``w - base`` (modulo
2\ :sup:`32`, read as signed) from -128 to 127. It costs 2 bits of header, the
32-bit base and sixteen 8-bit two's-complement deltas, 162 bits. Word 0's
delta is always 0.

Raw mode costs 2 bits of header and the sixteen words, 514 bits.

The line takes the smallest size. On a tie dictionary mode wins over
base-plus-delta, and both win over raw. No line costs more than 514 bits.

Line header values: 0 dictionary, 1 base-plus-delta, 2 raw. Value 3 is never
written.

Packed image
------------

The packed image of a page is a byte array. Its first 128 bytes are the offset
table: 64 little-endian 16-bit entries, entry ``i`` at bytes ``2i`` and
``2i+1``, holding the number of bits in lines 0 to ``i`` together. The packed
lines follow from byte 128 as one bit stream, stream bit ``p`` in byte
``128 + p/8`` at bit ``p mod 8``. Line ``i`` starts at stream bit ``entry(i-1)``
(0 for line 0), with its 2-bit header.

Every field is written least significant bit first, at rising stream
positions: the header, then each code's prefix bits in the order of the table
above, then its payload fields from left to right as listed (an entry number
before the low word bits). Base-plus-delta writes the base, then deltas 0 to
15. Raw writes words 0 to 15.

The packed size is ``L = ceil((1024 + total) / 512)`` lines of 64 bytes, where
``total`` is offset table entry 63. A page with ``L`` up to 56 (3,584 bytes)
is stored packed in ``L`` lines, and bits from the end of the stream to the
end of line ``L - 1`` are zero. A page with ``L`` above 56 is stored raw, as
its 64 intake lines unchanged. The smallest packed page (64 zero lines) takes
7 lines.

Slot classes and allocation
---------------------------

Class ``c`` (0 to 7) holds slots of ``512 (c + 1)`` bytes. A packed page needs
class ``ceil(L / 8) - 1``, and a raw page class 7.

Each lane keeps eight free lists, one a class, of up to 32 slot indexes each,
in one 256x32 memory. A list is first in, first out. Allocation takes the
oldest entry of the needed class's list. When that list is empty it takes the
oldest entry of the next larger class that has one. When every list from the
needed class up is empty, the page completes as "no slot" with its needed
class, and nothing is written.

The allocator is a five-stage pipeline: the final size is registered in
cycle 0, the class and list are chosen in cycle 1, the memory is read in
cycle 2, its data appear in cycle 3, and the slot pointer is registered in
cycle 4. The allocation latency is therefore 4 cycles, the requirement's
limit, without contention.

A free pushes the slot index onto its class's list. A free and an allocation
in the same cycle contend for the memory, and the allocation wins. A free
into a list that holds 32 entries is dropped and sets the lane's
``FREE_OVERFLOW`` error bit. A disable empties all eight lists once the lane
is idle and before ``ENABLED`` falls, so that a slot can't be handed out twice
after a base change or an APB reset. Software supplies the slots again after
it re-enables the lane.

Buffers
-------

Each lane has four 4 KB buffers, each two 256x64 memories at one address, 128
bits wide, kept as a pool. A page takes a free buffer for its raw window when
its first line is coded, and a second for its packed image before its first
packed word is written. When the page's size is known, the buffer that will
not be drained is returned to the pool at once, and the drained one is
returned when its drain ends. In steady state one buffer drains, two code and
one is spare, so a drain of up to 256 cycles never stalls the next page.

Memory read data appear on the cycle after the read, as with the withdrawn
256x128 shape, and are registered before use. The memories are single-port,
and write or read one 128-bit word a cycle. The packer stops writing at the
end of the 4 KB buffer, because an incompressible page can code to more than
4 KB. Such a page is stored raw.

Lane pipeline
-------------

Each unit is described here by its function. Stage counts are left to the
RTL, and the end-to-end figures are in "Latencies".

``line_buffer`` holds the lines that the spine sent to the lane, four entries
of 512 bits, and hands them to the coder a beat at a time. It returns a line
credit when an entry is read out. It also writes each beat into the page's raw
window.

``word_coder`` compares the four words of a beat with every dictionary entry
and with the earlier words of the beat, and codes each word by the rules
above. The dictionary loop (compare, push decision, shift) closes in one
cycle. The base-plus-delta test runs in parallel. After the fourth beat the
line's mode and size are known.

``bit_packer`` holds one line's codes until its mode is chosen, then appends
the chosen form a beat at a time at a running bit offset into a 384-bit
accumulator, and writes one full 128-bit word a cycle to the packed image,
from byte 128. The running offset is an 8-bit add of the chunk length (at most
140 bits) into the accumulator's fill level, with a count of full words. At
the end of a packed page the last partial word is written with zero fill.

``offset_table`` adds the line sizes into 64 registered prefix sums, and at
page end writes them into the first eight words of the packed image.

``slot_allocator`` holds the eight free lists and serves allocations and frees
as described above.

``drain_sequencer`` reads the packed image or the raw window, builds 512-bit
lines with their 40-bit addresses, sends them to the spine with the last line
marked, and then sends the completion.

Top
---

``command_queue`` holds a two-entry skid buffer at the command port and a
four-entry queue a lane. The skid buffer's head moves into its lane's queue,
and each queue sends its lane a command whenever the lane holds one of its
two command credits, which the lane returns as it starts a page. A command
must never wait behind another lane's, because that lane's queue may drain
only once the host sends its lines, and the host may first send the lines
of the waiting command. The port therefore takes a command only while every
lane holds two or fewer commands in its queue and the skid buffer, judged
from registers a cycle ahead. A lane then holds at most four there, which
its queue can take, so the head always moves on and an accepted command
reaches its lane's queue two cycles after its transfer. ``cmd_ready``
therefore falls for every lane in the cycle after one lane holds three
commands there, which happens only once that lane's credits are used, and
rises again as the lane starts pages. The module also counts each lane's
pages from command to completion for its ``BUSY`` bit.

``line_fanout`` holds the intake skid buffer, the lines owed to each lane
and the per-lane line credits, and broadcasts each line along the spine in
registered stages, with a valid for one lane. Whether a line is owed is
decided in the cycle in which the port accepts it, from the commands
accepted in earlier cycles, so that a command accepted after the line can
never claim it. The decision travels with the line through the skid buffer
as a 513th bit. At the head, an owed line leaves when its lane holds a line
credit, and a line owed none is dropped at once and raises the lane's
``LINE_DROPPED`` event, as the Interface's error-bit timing assumes. The
freed-slot port's skid buffer also waits for a lane's credits, but the lane
returns them as it files each free, whatever the host sends, so no free
waits on the host.

``write_merge`` is a registered tree: a station for each pair of lanes in a
column, then one for the columns, then a two-entry output queue. Each node is
round-robin and takes one line a cycle. The queue's entries are written and
read in turn, and ``wr_ready`` moves only its pointers, its count and the
valid register, so the ready does not fan out to the 553 bits of a line.
The centre grants a column only while the queue and the line on its way
leave a place free, so a line always finds room. The final stage counts, for
each lane, the last lines accepted at the write-stream handshake.

``completion_merge`` and ``free_router`` carry completions in and freed slots
out through the same column stations. A completion with outcome "packed" or
"raw" is released to the port only when its lane's count of accepted last
lines is above zero, and takes one from it. "No slot" and "disabled"
completions take none and wait only behind earlier completions of their lane.
From release 1.1 on, the completion merge also registers a one-cycle pulse for
the lane of each "no slot" completion that leaves the port (``no_slot_sent``),
beside the pulse of every completion sent that the counters take.

``error_toggles`` gathers the core's error events: for each lane a free into a
full list, a free while the lane is disabled, a dropped line and, from release
1.1 on, a "no slot" completion sent. That is 32 events, 24 in release 1.0. It
registers them, keeps each as pending, and once every 32 cycles of its slot
counter flips the toggle of every pending event together. A toggle level
therefore lasts at least 32 ``clk`` cycles (29.1 ns at 1.1 GHz), over two
periods of ``pclk``, which the synchronizer and its edge detector need. Two
events on one bit within a round flip it once. The slot counter and the
pending bits are reset by the core reset, and the toggles only by the bank's
reset, so a core reset alone sends no event, though it drops the events still
pending. The Interface, "Registers", gives the timing that results at the
ports.

``apb_registers`` runs on ``pclk``. It holds the bases and enables, the sticky
error bits, and the status synchronizers, and reads the core's counters by a
request and acknowledge handshake. The error synchronizer is two flops for
each toggle (32 from release 1.1 on), and a third register of the synchronized
toggles marks each change as an event that sets its ``ERROR`` bit. A write of
1 clears a bit unless an event sets it in the same cycle. Release 1.1 reads
all 32 bits of ``pwdata`` for the clear, where release 1.0 read bits 23:0.

Latencies
---------

Both figures are taken on an otherwise idle engine with ``wr_ready`` high,
with the page's lines offered back to back and the command accepted at least
two cycles before the first line (292 when the first line follows in the next
cycle).

==========================  =================================================  =====
figure                      from and to                                        value
==========================  =================================================  =====
line-to-drain latency       intake handshake of a page's first line to the       291
                            first cycle of ``wr_valid`` for that page
allocation latency          final page size registered to slot pointer             4
                            registered
==========================  =================================================  =====

The line-to-drain latency is the sum of the stages below. The drain starts a
fixed time after the page's last beat, so the figure is the same for packed
and raw pages.

=============================================================  ======
stage                                                          cycles
=============================================================  ======
intake handshake to ``line_valid`` at the lane pin                  3
lane pin to the first beat in the coder                             3
64 lines of four beats, first beat to last beat                   255
last beat to final size registered (allocation cycle 0)             5
allocation, cycle 0 to slot pointer registered                      4
slot pointer to the first ``wr_valid`` at the lane pin             18
lane ``wr_valid`` to ``wr_valid`` at the port                       3
=============================================================  ======

The allocation latency is not visible at the ports. The testbench takes it as
the line-to-drain latency, measured with the command accepted at least two
cycles before the first line, less the other stages of this table, so a
change in any stage shows as a failure of one of the two figures.

A completion leaves the lane two cycles after the page's last write, and
reaches ``cpl_valid`` at least five cycles after the port accepted that write.

Floorplan
---------

Lane floorplan
~~~~~~~~~~~~~~

The lane outline is 1.6 times as wide as it is tall, with all its pins on one
long edge. Utilization counts standard cells, taps and macros over the core
of the routed lane, as the sign-off placement figure does, and we aim for 52%.

Sizing the core from the synthesized area alone would come out too small,
because routing adds hold buffers in front of the memories and on scan
paths, and cells grow as timing is repaired. We therefore size it as::

    core area = (1.15 * A_syn + A_hold + A_macro) / 0.52

===========  ==========  ======================================================
term         value       basis
===========  ==========  ======================================================
A_syn        3,600 um2   25,000 cells after synthesis, about 5,400 of them
                         scan flops
growth       1.15        ASAP7 blocks of this flow grew 8 to 24% in area from
                         the scan netlist to routing
A_hold       190 um2     about five hold buffers (0.058 um2 each) on each of
                         the 634 memory inputs (74 on each 256x64 macro, 42 on
                         the 256x32)
A_macro      5,969 um2   eight 256x64 macros of 16.72 x 42 um and one 256x32
                         of 8.36 x 42 um
===========  ==========  ======================================================

This gives 10,300 um2 of placed area and a core of 19,800 um2, or 178 x 111 um
at 1.6:1. Over the whole 8 to 24% range of growth the routed utilization
lands between 50.7% and 53.7%. The height is kept to an even number of
0.27 um rows, so that the mirrored copies keep their rails in step with the
top's rows. The outline is set again from the routed area of the first full
pass at RTL freeze.

The eight buffer macros form one row along the edge opposite the pins (the
north edge for a lane placed as in the upper row). The macros have all their
pins on one side, on M4. Each buffer's two macros are therefore mirrored to
face each other across a 6 um pin channel, and neighbouring pairs stand back
to back. The row is 8 x 16.72 + 4 x 6 = 157.8 um wide and sits flush with the
north and west edges. That leaves a strip of about 20 um at the east end,
wide enough for cell rows with taps. The row plus its channels is a lower
bound on the lane width. The formula stays above it over the whole range of
dictionary depths (about 174 um at a depth of 8).

The free-list macro stands flush with the east edge in the logic band, with
its pins facing west to the allocator. Each macro has a 2 um halo. The pin
channels take hard placement blockages and carry routing only. The macros
obstruct M1 to M4, and escape routing runs over them on M5 and M6.

The logic band below the row is about 67 um tall. Units are placed in
data-flow order from west to east:

* ``line_buffer`` and ``word_coder`` over the line input pins
* ``bit_packer`` and ``offset_table`` in the middle
* ``drain_sequencer`` over the write and completion pins
* ``slot_allocator`` beside the free-list macro, using the strip at the east
  end of the row

Because the buffers are a pool, each of them is written by the line buffer and
the packer and read by the drain. The address and write-data registers of each
buffer are placed under its pin channel, and the beat and drain buses run
along the band under the row.

The pin edge holds 1,221 pins (see the Interface, "Lane pins"). They sit on
the vertical layers M3 and M5, no closer than every sixth M3 track (0.216 um)
and every fourth M5 track (0.192 um). The middle 170 um of the edge then holds
about 1,670 pins, over a third more than needed. The line input takes the west
part of the edge and the write output and completion the east part, with the
freed-slot pins at the east end by the allocator. ``clk``, ``rst_n``,
``wake``, the command, configuration, status and scan pins lie in between,
with ``clk`` at the centre of the edge.

Top floorplan
~~~~~~~~~~~~~

The lanes stand in two rows of four about a horizontal spine. The upper row
holds lanes 0 to 3 from west to east, placed R0 with their pins facing south.
The lower row holds lanes 4 to 7, placed MX with their pins facing north.
Column ``c`` holds lanes ``c`` and ``c + 4``, and the spine serves both from
one station between them. Channels between neighbouring lanes are 10.548 um
wide and carry routing only. They are the 201.6 um column pitch less the
191.052 um lane, because the pitch is rounded up to the 0.576 um grid. The
lanes abut the spine.

The spine is sized by its horizontal wiring, not by its cells. The busiest cut
is just west of the centre, where the west columns' write legs meet the final
merge node:

=====================================================  =====
nets crossing the cut                                  count
=====================================================  =====
write legs of columns 0 and 1 (data, address, valid,   1,116
last, lane, credit)
line broadcast (data, valid, lane)                     516
completion legs of columns 2 and 3 to the west end     130
freed-slot legs of columns 2 and 3                     66
commands for lanes 2, 3, 6 and 7                       36
base, enable, status and events of lanes 2, 3, 6, 7    144
credits, wake, last-line counts, resets and scan       about 40
total                                                  about 2,050
=====================================================  =====

The horizontal layers M2, M4 and M6 (pitches 0.036, 0.048 and 0.064 um) give 64
tracks a micron. We count on half of the M4 and M6 tracks and a quarter of M2,
because the cells' local wiring and the grid take the rest. That leaves about
25 tracks a micron, and the spine needs about 80 um. Its cells (about 22,000,
see "Size") cover only about 5% of it.

The die is then 4 x 178 + 3 x 10 = 742 um of lanes and channels wide and
2 x 111.3 + 80 = 303 um tall. With a 5 um margin at each edge for the pins, the
estimate is about 752 x 313 um (0.235 mm2).

The intake and write-stream pins (1,071) sit centred on the south edge on M7,
one on every fourth track (0.256 um), which spans 274 um within the 366 um of
lanes 5 and 6. Their wires run north on M7 over those two lanes, whose
routing stops at M6, to the port registers at the spine centre, about 150 um
away. ``clk`` enters at the centre of the south edge and runs north in the
channel between lanes 5 and 6.

The command, completion, freed-slot, APB and scan ports, ``pclk``, ``rst_n``
and ``presetn`` (264 pins) are on the west edge on M4 and M6, within the
spine's 80 um. At 0.192 um on one layer alone they would take 51 um.

In the spine, the logic is placed by where its wires go:

* at the west end, ``command_queue``, the completion port, the entry of
  ``free_router``, ``apb_registers`` and the reset synchronizers
* at the centre, ``line_fanout`` and the final ``write_merge`` node with the
  intake and write-stream port registers
* at each column's centre, that column's station

Layers and threshold voltages
-----------------------------

Lane signals use M1 to M6 and top signals M1 to M7, while M8 and M9 carry
power. Flops and clock buffers use LVT, most other logic RVT. SLVT is used
only where timing needs it, and stays under 25% of the cells at each level.

Clocking
--------

Gating and the always-on stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk`` reaches each lane ungated. Inside the lane, the whole clock tree hangs
below one root clock gate at the clock pin. A small always-on stage beside it,
a handful of flops on the ungated clock, holds the gate open under the
conditions that the Interface gives in "Lane pins". The two cycles by which
``wake`` leads a transfer cover the stage's input register and the gate's
latch. Note that the reset term is what lets a synchronous reset reach an idle
lane, because with the gate closed its flops would see no edge.

Synthesis infers further gates on register groups. Each takes the place of a
tree level rather than adding one. All gates take ``scan_en`` on their test
enable. In the top, the entries of the write stations are gated in the RTL,
one gate for each 32 bits of an entry, because their enable comes from a lane
pin and synthesis leaves such an enable as a multiplexer. Without these gates
the stations' 8,848 register bits took a clock edge in every idle cycle.

In an idle lane only the always-on stage and the gate's clock input toggle.
The idle limit (15% of full-load standard-cell power) leaves no room for an
ungated trunk in a lane. Nothing else may hang on the ungated clock. The
top's H-tree runs ungated and is, with leakage, the main idle load.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The requirements cap the insertion delay at 595 ps, to balance with the
memory fabric. We budget it at the slow corner as follows:

=============================  ======  ========================================
segment                        budget  basis
=============================  ======  ========================================
``clk`` pin to the lane clock  270 ps  about 480 um from the south pin to the
pins (top)                             spine centre, along the H-tree and to
                                       the lane pin
lane clock pin to its flops    290 ps  root gate, two buffer levels, one
and macros                             inferred gate, a leaf buffer and about
                                       35 ps of wire come to about 245 ps
margin                         35 ps
total                          595 ps
=============================  ======  ========================================

The buffer macros and the free-list macro hang on the same tree as the flops
and are balanced with them. A separate macro tree would skew them by 100 ps or
more against their input registers and multiply the hold buffers.

A clock tree trial on the placed lane confirms its latency before the top's
tree is built. The top is balanced to the routed lane's latency, because a
latency taken from an earlier stage can be off by tens of picoseconds, which
turns into hold misses across the boundary.

================================================  =================
skew budget                                       limit
================================================  =================
between any two clock pins inside a lane          40 ps
between the eight lane clock pins                 20 ps
flops of the top against the mean latency of      within 40 ps
the lanes' flops
registers on top port paths against their mean    within 30 ps
================================================  =================

Two flops in different lanes differ by at most 20 + 40 = 60 ps. A top flop lies
within 40 ps of the lanes' mean, and a lane flop within about 30 ps of it (half
the 60 ps spread). The worst pair is then about 70 ps against the 100 ps limit
through the hierarchy. The flat skew check measures the real figure.

The top's tree is an H-tree. From the pin it runs north between lanes 5 and 6
to the spine centre. There it branches east and west to points 188 um away,
and each of those branches again to two column taps 94 um on either side. Each
tap is then 282 um of wire from the centre. It feeds the clock pins of the
lanes above and below it, 40 um away, and the spine flops of its column
through leaf buffers. A column whose spine flops come early is held back by
delay buffers ahead of its leaf tree. Where a column comes late, the taps
feed the lane pins through trunk buffers instead, as long as the lane pins
stay within their 270 ps.

``pclk`` has a small separate tree at the west end, well inside the same
caps. It needs no balance with ``clk``.

Scan shift clocks
~~~~~~~~~~~~~~~~~

In the shift mode both ``clk`` and ``pclk`` run at 100 MHz from their
pins. ``scan_en`` opens all clock gates through their test enable, the lanes'
root gates included. The always-on stage therefore plays no part in shift.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

=============================  ===========  ====================================
signal                         direction    scheme
=============================  ===========  ====================================
``LANE_ENABLE`` bits           pclk to clk  two-flop synchronizer for each bit
``LANE_BASE``                  pclk to clk  held data, captured on the rising
                                            edge of the synchronized enable
``ENABLED``, ``BUSY``,         clk to pclk  two-flop synchronizer for each bit
``CORE_RESET``
error events                   clk to pclk  toggle synchronizer for each bit
                                            (32 bits, 24 in release 1.0)
counter read                   both         request and acknowledge toggles,
                                            each synchronized, with the counter
                                            value held until acknowledged
``rst_n``, ``presetn``         async        two-flop synchronizer in its domain
=============================  ===========  ====================================

Held data must settle within one period of the receiving clock (1 ns into
``clk``, 10 ns into ``pclk``), which is shorter than the two-flop delay of the
signal that qualifies it. The constraints carry that bound on each such
path.

Power
-----

=====  ================  ======================================================
level  layers            use
=====  ================  ======================================================
lane   M1, M2            rails along the cell rows
lane   M5                vertical straps across the lane, over the macros too,
                         where they drop to the macros' M4 supply stripes
lane   M6                horizontal straps, which are the lane's power pins
top    M1, M2, M5, M6    the spine's grid, built as in a lane
top    M7                straps over the lanes that drop to each lane's M6
top    M8, M9            die-wide straps, M9 under the bumps
=====  ================  ======================================================

Each macro gets at least two M5 straps of each rail.

The limit is 3% static drop on each rail, and a cell in a lane sees the top's
drop at the lane's M6 pins plus the drop inside the lane. We share it out as
1.0% inside a lane and 2.0% at the top. The top gets the larger share because
the whole die's current passes through its thin M9 from the bumps, while a
lane's current spreads over a short grid. Each level's analysis is held to its
share, the lane's with an ideal supply at its M6 pins.

For the drop analysis each 256x64 macro draws 2.0 mW and each 256x32 1.2 mW at
full rate. That is 17.2 mW a lane and 137.6 mW for the engine. These are given
figures, not the output of a memory model, so the share of the drop that rests
on them is an estimate. Standard-cell power comes from the activity of the
sustained workload run.

The top is fed from a bump array with a 50 um pitch for each rail and 16 um
pads, about 15 x 6 = 90 bumps a rail over the die. Each bump is modelled as
the M9 strap segments under its pad rather than as one point, because M9 is
thin and a single point overstates the drop around it. The M9 straps are
spaced so that each pad covers at least two straps of its rail.

Scan
----

All flops are scan flops. The ASAP7 scan flop has only an inverted output.
Each stage inverts, and a chain returns its input inverted when its length is
odd. The shift test allows for each chain's parity. Chains don't mix clocks
and never end on a synchronizer's first stage. ``scan_en`` is distributed
through a buffer tree at each level.

Each lane has six chains. At a dictionary depth of 8 the lane synthesizes to
about 8,000 flops, so a lane chain holds about 1,330. The top has 49 chains:

===========  =====  ==========================================================
chain        clock  contents
===========  =====  ==========================================================
6L + k       clk    top flops, then lane ``L`` chain ``k``, then more top flops
(0 to 47)
48           pclk   the register bank and the ``pclk`` side of the crossings
===========  =====  ==========================================================

No chain may exceed 2,000 flops. The top's first synthesis has about 18,000
``clk`` flops, mostly the 512-bit broadcast and the write stations, which adds
about 375 to each chain and brings it to about 1,700. The plan's four chains a
lane and 33 at the top held about 2,800 flops a chain once the first
synthesis counted the flops, so both levels got more chains. Chain 48 holds
about 440. The chains are stitched by location after the first global
placement, so the order inside a lane is fixed when the lane is handed to the
top.

In the functional mode ``scan_en`` is 0, and the top's constraints declare
false paths to every SI pin, through the lanes' ``scan_out`` pins and to the
lanes' ``scan_in`` pins. Each rests on an equivalence proof of sign-off, which
compares the final netlist with ``scan_en`` held at 0:

* SI pins of the top. The top's equivalence proves every register's next state
  equal to the synthesized netlist and to the RTL, which have no SI pins, so no
  register reads SI while ``scan_en`` is 0 (18,425 of 18,425 registers in run
  O).
* Through a lane's ``scan_out``. After stitching, each lane chain end reaches
  the SI pin of one top flop and nothing else (checked on run O's final
  netlist), so the same proof covers it.
* A lane's ``scan_in``. The top's proof holds these 48 pins at 0, because the
  RTL passes the scan ports through the lanes, and so proves nothing about
  them. The lane's own equivalence leaves ``scan_in`` free and proves every
  lane register and output but ``scan_out`` with ``scan_en`` at 0 (7,972
  registers and 623 outputs in run O), and the top's proves each lane's
  ``scan_en`` pin equal to the port, held at 0. The exception rests on those
  two together.

The lane's constraints and both shift-mode files have no such exception.

Size
----

The requirements plan about 212,000 placed cells (25,000 a lane and 12,000 in
the top itself, both after synthesis). These are estimates, and placement adds
to both:

=============================================  ============  ============
item                                           lane          top
=============================================  ============  ============
after synthesis                                25,000        12,000
hold buffers on memory inputs                  about 3,200
repeaters, scan hold repair and clock buffers  about 1,300   about 10,000
after placement                                about 29,500  about 22,000
=============================================  ============  ============

Most of the top's growth is repeaters on its 512-bit legs, which need one
every 90 um or so. Eight lanes and the top would then place about 258,000
cells, about 22% over plan.

``DICTIONARY_DEPTH`` moves the size most, and throughput does not depend on
it. It is a power of two (8, 16 or 32), because a match carries
``log2(DICTIONARY_DEPTH)`` index bits. We estimate about 350 cells an entry:
32 flops, four 32-bit comparators and a five-way shift select for each bit.
The depth is set as follows:

1. Synthesize the lane at depths 8, 16 and 32, which gives the cells an entry.
2. Count the lane and the top at the first synthesis and again at the first
   placement, at a depth of 16, and record both in the run records.
3. Take the engine's placed count as 8 times the lane's plus the top's, and
   choose the depth that brings it nearest 212,000.
4. If it is still off with the depth at a bound, restate the planned size.

The first counts (run records "Lane: first synthesis and placement", "Lane:
outline from the scan netlist" and "Engine: first synthesis and placement")
came out well above these estimates:

=================================  ==========  ==========  ==========
count                              depth 8     depth 16    depth 32
=================================  ==========  ==========  ==========
lane after synthesis               25,473      28,510      34,851
lane after placement               28,502      31,581
top after synthesis (lanes boxed)  56,700
top after placement                81,810
engine after placement             309,826     334,458
=================================  ==========  ==========  ==========

The lane has about 8,000 flops rather than 5,400 (the line buffer with its pin
register holds 2,560, the offset table 1,024), and every ASAP7 flop has only
an inverted output, so synthesis puts an inverter behind most flops: about
4,800 in a lane and 17,500 in the top. The top's 18,400 flops are mostly the
write stations (two 553-bit entries for each lane) and the 512-bit intake
broadcast, and placement adds about 25,000 repair buffers on its long legs.

A depth of 8 brings the engine nearest 212,000, so ``DICTIONARY_DEPTH`` is 8,
at the lower bound. The engine still places about 310,000 cells, 46% over
plan, so the planned size is restated as about 310,000 placed cells (28,500 a
lane and 82,000 in the top). Nothing is padded and no function is cut to
reach a count. The packed size depends on the depth, so the reference model
takes the same depth as the RTL.

Since the write stations were clock-gated in the RTL, the top synthesizes to
about 41,000 cells (40,970 in run L), so its planned synthesized size is
restated as about 41,000. The lane's stays at about 25,000 (25,464).

Each level's cell limit is a ceiling at twice its planned synthesized size,
because synthesis settings alone move the count by half. The limits therefore
plan 50,000 cells for the lane and 82,000 for the top, and sign-off fails a
synthesized netlist above 1.5 times that. The placed count of about 346,000
(8 x 31,922 in lane run m and 90,772 in the top of run L) is a restated
estimate, not a sign-off limit, and the README's targets table keeps the
requirements' estimate, the restated plan and the measured figure side by
side.

Timing budgets at the boundaries
--------------------------------

Top ports
~~~~~~~~~

All top ports are registered on the engine's side, and the registers sit by
the pins. Input and output delays count from the mean clock
arrival at the port registers (see "Clocking" for their 30 ps window). The
minimum delays are 0, and each port is driven by a BUFx4 cell and loaded with
5 fF.

==================================  =====  =============  ====================
interface                           clock  input and      left inside after
                                           output delay   30 ps uncertainty
==================================  =====  =============  ====================
intake                              clk    400 ps         570 ps
write stream                        clk    450 ps         520 ps
command, completion, freed slot     clk    550 ps         420 ps
APB                                 pclk   4.5 ns         5.47 ns
``scan_in``, ``scan_out``,          both   4.5 ns         5.47 ns
``scan_en`` (shift mode)
==================================  =====  =============  ====================

The intake and write-stream paths are the long ones, about 150 um of M7 over
the lower row and a buffer or two, which fits easily in 520 ps. The west-edge
ports have their registers within a few microns of the pins. ``scan_en`` is
held at 0 in the functional mode and timed as an input in the shift mode. The
requirements give no budget for the scan ports, so we use the APB figure,
which leaves the tester half of the 10 ns period.

Lane pins
~~~~~~~~~

All lane pins but ``clk`` are registered inside the lane, and the spine
registers its side too. A path across the boundary is therefore a flop, some
wire and a flop. We split the cycle evenly. The lane is timed with 500 ps of
input and output delay on all functional pins, counted from the mean clock
arrival at its registers, as at the top ports. Each side then has 470 ps for
clock-to-output and wire. The spine's registers for a lane sit within about 50
um of its pins. Neither side comes near its share.

In the shift mode the lane's scan pins and ``scan_en`` get 5 ns each.
``scan_en`` is held at 0 in the functional mode.

The lane's timing views carry these budgets to the top. Flat timing across the
hierarchy then checks the real crossing paths with their parasitics at the
slow and fast corners. Hold across the boundary reads a few picoseconds worse
flat than in the lane alone, so we keep about 6 ps of hold margin in the lane.

The 1.1 GHz grade
-----------------

Expanders built on faster DDR5 parts need the engine at 1.1 GHz. The grade
is the same RTL as the 1.0 GHz grade, laid out at a 909 ps period with the
1.0 GHz grade's outlines, floorplans, macro and pin places, power grids and
clock structure, so that it drops into the same chip floorplan. Only the
period, the Vt choice, sizing and the placement and clock tree settings may
differ. Everything else in this document holds for both grades.

The port budgets are delays outside the engine, so they stay the same in
picoseconds and the engine's side shrinks by the 91 ps of the shorter cycle:

==================================  =============  ===============  ===============
interface                           input and      left inside at   left inside at
                                    output delay   1.0 GHz          1.1 GHz
==================================  =============  ===============  ===============
intake                              400 ps         570 ps           479 ps
write stream                        450 ps         520 ps           429 ps
command, completion, freed slot     550 ps         420 ps           329 ps
APB                                 4.5 ns         5.47 ns          5.47 ns
==================================  =============  ===============  ===============

The completion port is the tight one, because its 329 ps must hold the
completion merge's arbitration after ``cpl_ready``. At 1.0 GHz that path had
26.2 ps to spare, so at 909 ps it would miss by about 65 ps unless it is
rebuilt or sized up.

The lane pins keep the even split of the cycle: 454.5 ps of input and output
delay, which leaves each side 909 - 454.5 - 30 = 424.5 ps for clock to output
and wire.

Inside the lane a register-to-register path has 909 - 30 = 879 ps before the
capturing flop's setup time (about 24 ps for the scan flops). The classes
that use most of it:

* The dictionary compare, whose base-plus-delta check ends in two full
  adders and a wide AND. It arrives at about 824 ps after placement, so it
  sets the lane's period.
* The bit packer's running offset, a loop through the offset table's adder,
  about 20 ps behind the compare.
* SRAM read data, where the macros' 218 ps clock-to-output leaves about
  640 ps for the drain sequencer's short select logic, more than it needs.

Vt plan. Flops and clock gates stay LVT, as at 1.0 GHz, and the rest of the
logic starts RVT. Repair may take LVT and then SLVT only on the failing
classes above. Every SLVT cell costs leakage, and idle power counts it
against the 15% limit, which stood at 12.7% in release 1.1 with 1.0% SLVT
in the lane. We therefore keep SLVT under about 5% of a lane's cells and
measure idle power at each trial. If a class needs more, it is fixed by
sizing or placement first.

In the layout the lane's classes held at 909 ps with the 1.0 GHz settings,
and the top missed only on the command, completion and freed-slot port
(run G2, -44.4 ps routed). The placer had pulled the completion port's
registers and the freed-slot skid buffer's clock gate towards the spine's
centre, 265 to 303 um from their pins, so their 329 ps went on repeaters.
Four settings therefore differ from the 1.0 GHz grade:

=============================  ===========================================
setting                        1.1 GHz grade
=============================  ===========================================
host port fence                every register and clock gate that a host
                               input reaches through logic alone, every
                               register that drives a host output, and
                               their clock gates, in a fence 30 um deep at
                               the core's west edge beside the pins
top hold margin                10 ps, against 6 ps, because flat timing's
                               fast-corner mean arrival trails the one
                               that the top sees through the lane's views
                               by about 4 ps
top setup margin               45 ps, against 30 ps, because flat timing
                               read the write stream's outputs 29 ps worse
                               than the layout
lane clock skew target         25 ps, against 40 ps, which let the grade's
                               routed lane spread to 48.6 ps
=============================  ===========================================

The flow's own Vt choice then left 2.1% SLVT in the lane and 12.7% at the
top, and idle power at 12.5% of full load (run W, ``runs/make_signoff_W.rst``;
the trials are in ``runs/grade_1100.rst``).

Verification plan
-----------------

The reference model is written in Python from this specification and the
Interface before the RTL. For each page it gives the line modes and sizes, the
packed image, the slot class and slot taken from its copy of the free
lists, the write addresses, the completion fields, and the line-to-drain and
allocation latencies. It also decodes every packed image back to the 64 lines
with a decoder that rebuilds the dictionary word by word, and fails when they
differ from the page sent. The model keeps no ``ERROR`` register. The bench
derives the expected error bits from the model's free results and completion
outcomes and from the lines that it sends itself, so the ``NO_SLOT`` bits of
release 1.1 need no change in the model.

The top-level testbench is written from the Interface and this specification
by an engineer other than the RTL's author. It is self-checking. Each write
(address, data and order within its lane), each completion (fields, and for
"packed" and "raw" its place after the page's last write), the error bits and
the counters are compared with the model. The lane is tested where it stands,
by this bench. Its runs:

================  ============================================================
run               what it drives and checks
================  ============================================================
workload          Pages over all eight lanes with a realistic mix of zero,
                  compressible and incompressible pages, ending in an idle
                  window. It prints ``FIGURE intake_lines_per_kcycle``, which
                  must be at least 1,000, and gives the activity for power.
raw4              Incompressible pages on four lanes in rotation at full rate.
                  In steady state ``in_ready`` never falls.
mixed             Pages of random and zero lines that still pack, the line
                  0x4000_1000 + 4i, a page whose lines alternate modes, beats
                  with matches inside the beat, an all-zero page (7 lines), and
                  pages just at and just above 3,584 bytes.
alloc             Empty classes that fall through to larger ones, "no slot",
                  frees meeting allocations, a free into a full list and a
                  free to a disabled lane.
backpressure      Long stretches of ``wr_ready`` low with ``cpl_ready`` high,
                  and random ready patterns on all outputs.
core_reset        A core reset alone in mid-traffic with one lane idle, then an
                  allocation in that lane. It also covers leftover lines of
                  dropped pages (``LINE_DROPPED``), counter reads during the
                  reset and an access in the first cycle after it ends.
apb_reset         An APB reset alone in mid-traffic, with each write address
                  checked against the captured base, and an access in the first
                  cycle after it ends. It also covers a base write to an
                  enabled lane and an enable write before ``ENABLED`` falls.
disable           A lane disabled with traffic queued for it, its free lists
                  emptied, frees dropped while it is off, and a re-enable with
                  a new base.
latency           Single pages on an idle engine with ``wr_ready`` high. It
                  prints ``FIGURE line_to_drain_cycles`` and
                  ``FIGURE alloc_latency_cycles``, taken from port timing,
                  which must equal the model's (the allocation figure at most
                  4).
================  ============================================================

The packer's RTL also asserts that its accumulator never overflows.

The sign-off command runs the bench on the RTL and on the netlists, and checks
coverage, mutants, equivalence, crossings, timing, the grid, drop, DRC and
LVS. The project's scripts cover the rest:

* a shift simulation through each of the 49 chains, allowing for inversion
* a short four-state simulation in which no control output is unknown after
  either reset
* flat timing across the hierarchy at the slow and fast corners
* insertion delay and skew at each level and flat, against the budgets above
* utilization of the routed lane, and the Vt mix and idle power at each level
* a check that no netlist names the withdrawn ``fakeram_256x128``
* in CI, a check of the placed design and the flow's settings against this
  floorplan and the scan plan (utilization, keep-outs, pin sides, macro
  orientation, chains and routing layers)

The idle power figure is taken over the workload's idle window, against its
full-load stretch.
