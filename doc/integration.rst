Integration notes
=================

The engine is one hard block, ``engine``, 806.058 x 360.720 um on ASAP7,
with its eight lanes (``u_lane0`` to ``u_lane7``) placed inside it. It runs
its core at 1.0 GHz on ``clk`` and its register bank at 100 MHz on ``pclk``.
What it does at its ports and registers is in the Interface document. How it
is built and sized is in the Specification. Figures below name the run that
measured them, and each run has a record in ``runs/``.

Both levels of both speed grades are signed off, and the views in the
hand-off come from the signed-off databases (see "Status of the delivery").
Every release after 1.0 changed the top alone (see "Changes since release
1.0").

Placement
---------

The outline is a plain rectangle with two rows of four lanes about a
horizontal spine 110.16 um high (y = 125.28 to 235.44 um). All signal pins
are on the south and west edges, and the north and east edges have none.
The engine should sit with its south edge towards the memory side of the
expander and its west edge towards the host and the tiering engine.

It may be placed in R0, MX, MY or R180. A quarter turn would put every
layer's wires across its routing direction, the M8 and M9 straps included,
so R90 and its mirrors are not allowed.

The engine routes its signals on M1 to M7 over its whole area and keeps M8
and M9 for its grid. Its abstract obstructs M1 to M7 over the whole outline
but at the signal pins, and leaves M8 and M9 open but for the supply straps,
which are its VDD and VSS pins. The chip routes around the engine below M8.

Pins as placed in run L (from the engine's abstract):

==================================  =====  =====  ======  ===================
interface                           pins   edge   layers  position
==================================  =====  =====  ======  ===================
intake                              517    south  M7      x = 331.2 to 463.6
write stream                        554    south  M7      x = 265.7 to 539.6
``clk``                             1      south  M7      x = 403.1
command, completion, freed slot,    114    west   M4, M6  y = 162.8 to 197.9
``rst_n``
APB, ``pclk``, ``presetn``, scan    85     west   M4, M6  y = 198.1 to 233.1
chain 48
scan chains 0 to 47, ``scan_en``    97     west   M4, M6  y = 127.4 to 162.6
==================================  =====  =====  ======  ===================

The south pins take the middle 274 um of the edge, one on every fourth M7
track, with ``clk`` at the centre below the channel between lanes 5 and 6.
The west pins stay within the height of the spine, in three bands.

Power
-----

The engine has one supply (``VDD``, ``VSS``) with no switching or retention.
Its grid ends in M8 and M9 straps across the whole die, 1.6 um wide, with
each rail's straps 8 um apart and VDD and VSS alternating, so that a 16 um
pad lands on one or two straps of its own rail (one where the pad's centre
falls within 0.8 um of a strap's). It expects to be fed by bumps directly
above it. Below M8, each rail has an M7 strap every 11.2 um, in VDD and VSS
pairs over the middle of every lane, down to the lanes' M6 pins.

The drop analysis assumed this bump pattern, as ``scripts/engine_bumps.py``
writes it into the sign-off configuration of the top for the run L die:

=========================  ============================================
item                       value
=========================  ============================================
pad                        16 um, on M9
pitch of each rail         50 um
array                      32 columns 25 um apart from x = 15.53 um,
                           7 rows 50 um apart from y = 30.36 um
rails                      VDD and VSS alternate along a row, and each
                           row starts with the other rail
bumps                      112 for VDD, 112 for VSS
=========================  ============================================

The workload of the testbench draws 311.6 mW, 289.7 mW of it in the eight
lanes (36.21 mW each), by sign-off's power check on run W
(``runs/signoff.csv``). The memories count at the figures that the
requirements give for full rate. Every rail carries the same current. At the
0.7 V of the drop analysis that is about 445 mA on each of VDD and VSS.

The static drop is budgeted as 3% from the bumps down, 1.0% inside a lane
and 2.0% in the top. In run W the lane measured 0.25% and the top 1.41% on
VDD (1.25% on VSS). Together they take 1.66%, so 1.34% of the 3% is left
for the chip if it holds the engine to 3% at the cells. The package and
the chip's own bumps are outside that budget. If the chip feeds the engine
from its own grid instead of bumps above it, the top's share has to be
analysed again.

Clock
-----

``clk`` enters at the centre of the south edge on M7 and ``pclk`` on the
west edge on M4. In the shift mode both clocks run at 100 MHz.

====================================  =========  ===============================
item                                  limit      measured
====================================  =========  ===============================
insertion from ``clk``, slow corner   595 ps     515.3 ps (engine run W, flat)
skew over both levels, slow corner    100 ps     44.5 ps (engine run W, flat)
``clk`` at the lanes' clock pins      270 ps     254.0 ps (engine run W, flat)
top registers after the lanes' mean   40 ps      28.7 ps (engine run W, flat)
====================================  =========  ===============================

The insertion is what the chip's memory fabric has to balance against. The
engine's Liberty views carry the tree's real latency in their clock arcs, so
a chip tree built against them sees it. With the netlist and SPEF instead,
the hand-off SDC of each corner gives the arrival at the register that the
port budgets count from, in a comment near its top. The engine is timed with
30 ps of setup and 10 ps of hold uncertainty on ``clk`` and ``pclk``, which
must cover the chip's jitter.

Resets
------

Each reset is asynchronous, active low, and taken into its own domain by a
two-flop synchronizer, so neither needs a timing relation to the clocks or to
the other reset. Each must be held for at least 8 cycles of its own clock with
that clock running.

===========  ======================================================
reset alone  effect
===========  ======================================================
``rst_n``    every page in flight is lost, the queues and free
             lists are emptied, the registers keep their values and
             the counters restart at 0
``presetn``  every enable and base reads 0, the lanes finish the
             pages that they had started and complete the others
             as "disabled"
===========  ======================================================

At power-up the two can be released in either order. After an APB reset
every enable reads 0, so no lane starts before software enables it. An APB
access may start in the first ``pclk`` cycle after ``presetn`` rises. The
core is out of reset when ``CORE_RESET`` in ``LANE_STATUS`` reads 0. The
details of each reset alone are in the Interface, "Reset of one domain
alone".

Bring-up
--------

After both resets:

1. Write ``LANE_BASE`` for each lane that will be used.
2. Set those lanes' bits in ``LANE_ENABLE``.
3. Wait until their ``ENABLED`` bits in ``LANE_STATUS`` read 1.
4. Supply each lane's free slots on the freed-slot port, up to 32 for each
   class. Send no free before ``ENABLED`` reads 1, because such a free may be
   kept, or dropped with ``FREE_DISABLED``.
5. Send commands, each followed by its page's 64 lines.

To disable lane ``L`` and enable it again, for instance to change its base:

1. Clear bit ``L`` of ``LANE_ENABLE``. Pages that the lane has started finish
   with the old base, and the others complete as "disabled" and must be sent
   again.
2. Wait until ``ENABLED`` and ``BUSY`` bit ``L`` read 0. The lane's free
   lists are then empty.
3. Write ``LANE_BASE`` ``L`` if it changes, set bit ``L`` of
   ``LANE_ENABLE`` and wait for ``ENABLED`` bit ``L`` to read 1.
4. Supply the lane's free slots again.

A base or enable write made too early completes with ``apb_pslverr`` and
changes nothing, so software can check each write's response.

After a core reset, the host abandons each page that it had started and
stops sending its lines (any that still arrive are dropped and set
``LINE_DROPPED``). Once ``CORE_RESET`` reads 0 and the enabled lanes show
``ENABLED`` again, it supplies the free slots again and resends the pages
with new commands. After an APB reset, software waits until every
``ENABLED`` bit reads 0, then repeats the bring-up and resends the
"disabled" pages.

Scan
----

The engine has full scan with 49 chains on ``scan_in[48:0]`` and
``scan_out[48:0]``, enabled by ``scan_en``. Chains 0 to 47 are clocked by
``clk``, each through one of the lanes' own chains (six a lane). Chain 48 is clocked
by ``pclk``. In run W the longest chain holds 1,710 flops against a limit of
2,000, and all 49 shift through (engine run W, scan shift script).

The shift mode is ``scan_en`` at 1 with both clocks at 100 MHz, and its
constraints are the hand-off SDC ``engine_shift_*``. ``scan_en`` must be 0
in functional operation. Every scan flop inverts, so a chain of odd length
returns its input inverted. Chain 48 must not be joined to a ``clk`` chain
without a lockup stage. The order of every chain can be traced in the netlist.

Port budgets
------------

The budget is the time that the chip may use outside the engine, as input
delay and as output delay, counted from the mean clock arrival at the
engine's port registers. Minimum delays are 0, so the engine holds any signal
that changes no earlier than that clock edge. Every input is timed as driven
by a ``BUFx4_ASAP7_75t_R`` and every output with a 5 fF load.

============================================  ==========  =========  ===========
ports                                         functional  shift      clock
============================================  ==========  =========  ===========
intake (``in_*``)                             400 ps      400 ps     ``clk``
write stream (``wr_*``)                       450 ps      450 ps     ``clk``
command, completion, freed slot               550 ps      550 ps     ``clk``
scan chains 0 to 47, ``scan_en``              550 ps      4.5 ns     ``clk``
APB (``apb_*``), scan chain 48                4.5 ns      4.5 ns     ``pclk``
``rst_n``                                     1 ns        1 ns       ``clk``
``presetn``                                   10 ns       10 ns      ``pclk``
============================================  ==========  =========  ===========

The two resets are bounded only from the pin to the first synchronizer stage,
to one functional period of their clock, and have no hold check.

The project's SDC places these budgets against the mean arrival through
procedures that the sign-off command installs. The hand-off SDC has them
resolved for each corner into plain delays from the clock's edge, in ps: the
budget plus the arrival at the reference register for an input, and the
budget less it for an output. An output delay can therefore be negative.

Memories
--------

Each lane holds eight ``fakeram_256x64`` and one ``fakeram7_256x32`` of the
new release, 72 macros in the engine. The release withdraws the 256x128
single-port shape (``fakeram_256x128``), which the build removes from its copy
of the kit. No netlist at either level instantiates it (both levels of
run W), and the checks of both levels fail if one does.

The memories come with a typical timing view only. The lane times them with
a 10% derate each way at every corner, and every figure that rests on this
at the slow and fast corners is an estimate.

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff`` from the finished
lane and top, and then runs the checks below. Each view has a target of its
own. The run and commit columns name the ``make signoff`` run that built the
databases. For release 1.3 that is run W, whose lane is lane run m again
(its layout equals run O's) and whose top is laid out from the release
sources. ``make handoff`` wrote the views in run W's clean checkout in two
minutes, and both checks passed: the views agree at both levels (1,225 lane
and 1,368 engine signal pins in LEF, netlist and GDS, three Liberty views
each), and the self-contained SDC times each final netlist as the project's
constraints do on all twelve level, mode and corner sets. ``make
GRADE=_1100 handoff`` did the same for the 1.1 GHz grade in the same run,
with the same counts, into ``build/handoff_1100`` (``runs/make_signoff_W.rst``).

=======  ======  ========================  ===================  ==============================  ========================================
view     level   corner or mode            target               file                            run, commit
=======  ======  ========================  ===================  ==============================  ========================================
GDS      lane                              ``handoff-gds``      ``gds/lane.gds``                run W, 9a2a2b1 (release 1.3)
GDS      engine  lanes merged in           ``handoff-gds``      ``gds/engine.gds``              run W, 9a2a2b1 (release 1.3)
LEF      lane                              ``handoff-lef``      ``lef/lane.lef``                run W, 9a2a2b1 (release 1.3)
LEF      engine                            ``handoff-lef``      ``lef/engine.lef``              run W, 9a2a2b1 (release 1.3)
Liberty  lane    slow, typical, fast       ``handoff-lib``      ``lib/lane_CORNER.lib``         run W, 9a2a2b1 (release 1.3)
Liberty  engine  slow, typical, fast       ``handoff-lib``      ``lib/engine_CORNER.lib``       run W, 9a2a2b1 (release 1.3)
netlist  lane    with scan                 ``handoff-netlist``  ``netlist/lane.v``              run W, 9a2a2b1 (release 1.3)
netlist  engine  with scan                 ``handoff-netlist``  ``netlist/engine.v``            run W, 9a2a2b1 (release 1.3)
SPEF     lane    slow, typical, fast       ``handoff-spef``     ``spef/lane_CORNER.spef``       run W, 9a2a2b1 (release 1.3)
SPEF     engine  slow, typical, fast       ``handoff-spef``     ``spef/engine_CORNER.spef``     run W, 9a2a2b1 (release 1.3)
SDC      lane    func, shift, each corner  ``handoff-sdc``      ``sdc/lane_MODE_CORNER.sdc``    run W, 9a2a2b1 (release 1.3)
SDC      engine  func, shift, each corner  ``handoff-sdc``      ``sdc/engine_MODE_CORNER.sdc``  run W, 9a2a2b1 (release 1.3)
=======  ======  ========================  ===================  ==============================  ========================================

The lane's SPEF is read once for each of its eight instances, by path. ASAP7
has one set of extraction rules, so the three corners of a level are the
same extraction, each written for its own corner.

Each Liberty view is written in a session with its corner alone, from the
functional SDC without its driving cell, with scan paths timed and the clock
trees' real latency in the clock arcs. Its library comment says whether it
is an estimate: the slow and fast views rest on the memories' typical view.
The model leaves out the SDC's exceptions written with ``-to``, which are the
bounds between ``clk`` and ``pclk``. No port arc crosses the clocks (in the
views of run L every port but ``scan_en`` relates to one clock alone), so no
arc is changed.

``make handoff-check`` runs two checks, and fails if either fails:

* ``scripts/check_views.py`` holds the LEF's signal pins to the netlist's
  ports with their directions, requires VDD and VSS as supply pins, requires
  a GDS label for every LEF pin and no other, each lying on one of its pin's
  shapes, and holds every Liberty view's pins to the LEF's, at both levels.
  It was seen to fail on a copy of the engine's LEF with ``in_data[5]``
  renamed ``in_data_5`` (the pin is reported missing from the netlist, the
  GDS and every Liberty view), and on a copy with ``cmd_valid`` moved to the
  east edge (its GDS label lies off the pin).
* ``scripts/handoff_sdc_compare.py`` times each level, mode and corner with
  the project's SDC and with its hand-off copy, on the finished netlist and
  its parasitics, and compares the worst setup and hold slacks. Paths from
  the inputs must agree within 0.05 ps. Paths to the outputs may read less
  slack under the hand-off copy, never more, by at most the reference
  register's spread from early to late arrival: the timer gives them a clock
  reconvergence credit against the reference register that a plain delay
  cannot carry.

Estimates and known limits
--------------------------

* The slow and fast Liberty views of both levels, and every slow or fast
  timing figure, rest on the memories' typical view (see "Memories").
* The engine's Liberty views time the lanes through the lane's own Liberty
  views, not its netlist. The project's flat timing covers the paths across
  the lane boundary.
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
* An ``ERROR`` bit appears some tens of nanoseconds after its event, as the
  Interface gives in "Registers". A core reset drops the events that the
  core has collected and not yet passed to the register bank.
* Only the functional and shift modes are timed. There is no at-speed capture
  mode.
* The top's drop analysis feeds each of a lane's pin straps at its middle,
  and the top's M7 strap pairs sit over the lanes' middles for that reason
  (run record "Engine: static drop at the lanes' middles"). A chip-level
  analysis that models the lane's own grid will read the lane's current
  spread along its straps instead.
* The spine is filled mostly with decap cells. The kit gives them no power
  view, so their leakage is in none of the power figures.

Changes since release 1.0
-------------------------

Release 1.1 adds bits 31:24 of ``ERROR``, ``NO_SLOT``, one for each lane,
set when a completion with outcome "no slot" leaves the completion port (the
Interface, "Registers"). A release 1.0 engine reads these bits as 0.

Release 1.3 mends two faults of the spine that releases 1.1 and 1.2 share.
At the ports:

* A command that ``cmd_ready`` accepts always reaches its lane. Before, a
  command for one lane could wait behind another lane's seventh command and
  hang the engine when the host sent the waiting command's lines first.
  ``cmd_ready`` now falls for every lane once one lane has three or more
  accepted commands whose pages have not started, and rises as that lane
  starts pages (the Interface, "Page transfer"). A host that sends the
  lines of accepted pages in any order is not affected otherwise.
* A line accepted before its lane's next command is dropped and sets
  ``LINE_DROPPED``. Before, such a line could become line 0 of that
  command's page when it waited in the intake.

Both tops of release 1.3 are laid out again from the mended sources, with
the same floorplans, pins, power grid, bumps and clock structure, so the
views have the same form and the same pins as before and a chip flow reads
them as it read release 1.2's. The lanes are unchanged. The 1.0 GHz top of
releases 1.1 and 1.2 was an ECO of release 1.0's layout. Release 1.3's is a
layout of its own, so its figures move:

=========================================  ==============  ==============
item (1.0 GHz top)                         release 1.2     release 1.3
=========================================  ==============  ==============
setup slack, slow corner (sign-off)        +26.2 ps        +35.5 ps
setup slack, slow corner (flat)            +12.8 ps        +6.2 ps
hold slack, fast corner (sign-off)         +8.3 ps         +10.0 ps
hold slack, fast corner (flat)             +5.9 ps         +5.9 ps
workload power                             311.7 mW        311.6 mW
static drop of the top, VDD and VSS        1.41%, 1.25%    1.41%, 1.25%
longest scan chain                         1,721 flops     1,710 flops
SLVT share of the top                      6.1%            7.7%
sign-off verdict of the top                PASS            PASS
=========================================  ==============  ==============

The worst setup paths of the 1.0 GHz top are now the completion outputs
(``cpl_data[15]`` at +6.2 ps flat, under the port's budget of 0.55 ns).

The 1.1 GHz grade
-----------------

The grade has the 1.0 GHz grade's outlines, pins, macro places, power grid,
bumps and clock structure, so it drops into the same chip floorplan, and
its port budgets are the same in picoseconds. Inside the top, the registers
and clock gates of the command, completion and freed-slot port sit in a
fence at the west edge of the spine, beside their pins. The figures of both
grades come from run W at commit 9a2a2b1 (``runs/make_signoff_W.rst``):
``make signoff-1100`` and ``make signoff`` from clean checkouts, and ``make
handoff`` of each grade after them.

======================================  ====================  ==========================
item                                    1.0 GHz grade         1.1 GHz grade
======================================  ====================  ==========================
clock period                            1,000 ps              909 ps
lane pins, input and output delay       500 ps                454.5 ps
top ports                               as above              as above
lane setup and hold, sign-off           +63.0 ps, +5.5 ps     +56.2 ps, +3.2 ps
top setup and hold, sign-off            +35.5 ps, +10.0 ps    +8.5 ps, +9.4 ps
flat setup and hold, functional mode    +6.2 ps, +5.9 ps      +4.5 ps, +5.9 ps
clock insertion and skew, flat          515.3 ps, 44.5 ps     512.8 ps, 39.9 ps
lane clock pins, insertion and spread   254.0 ps, 6.8 ps      251.4 ps, 9.2 ps
workload power, lane and top            36.21 mW, 311.6 mW    39.56 mW, 341.2 mW
idle standard-cell power                12.8%                 12.5%
memory power at full rate (per macro)   2.0 mW, 1.2 mW        2.2 mW, 1.32 mW
static drop, lane                       0.25%                 0.26% (VDD), 0.27% (VSS)
static drop, top                        1.41% (VDD), 1.25%    1.54% (VDD), 1.36% (VSS)
                                        (VSS)
SLVT share, lane and top                1.0%, 7.7%            2.1%, 12.7%
======================================  ====================  ==========================

The grade top's worst setup path at sign-off runs from ``cmd_valid`` into
the enable of the clock gate of the command skid buffer's entries (+8.5
ps), and flat timing finds the same path at +4.5 ps. Its worst output runs
from ``u_write_merge.read_pointer_q`` to ``wr_data[444]`` (+84.8 ps).

Status of the delivery
----------------------

Release 1.3 is signed off in both grades. ``make signoff`` and ``make
signoff-1100`` from clean checkouts of commit 9a2a2b1 (run W,
``runs/make_signoff_W.rst``) gave SIGNOFF PASS for the lane (27 checks)
and the top (28 checks) of each grade, with every own check passing, and
``make handoff`` of each grade wrote its views and passed both agreement
checks. A release counts mutants with the design's own bench alone, which
catches 25 of 30 drawn mutants of the top against a bar of 26, so the top
would fail that check at a release, as in releases 1.1 and 1.2; no release
run of release 1.3 was made. It changes nothing in the views. The README
gives each target against its measured figure and the run behind it, and
the open items are listed with the sign-off configurations.
