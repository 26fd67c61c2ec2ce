Engine: first full pass to GDS and the die for RTL freeze
=========================================================

Runs c to g took the top from synthesis to GDS against the views of the
routed lane (``lane_routed_outline.rst``): LEF with M1 to M6 obstructed,
Liberty and SPEF for each corner, written from the finished lane. The top's
synthesis was the same in all of them (58,385 cells, 18,423 registers, the
lanes as black boxes, 798 inferred clock gates). Run f is run e with the
H-tree's nets renamed, and run g is run f with the input ports' buffers kept
through repair. Run g is the layout that went to sign-off
(``engine_signoff_g.rst``).

Clock tree
----------

The H-tree of ``flow/engine/clock.tcl`` runs from the pin at the centre of
the south edge to a trunk buffer on the spine's south edge, then through a
repeater and a branch buffer each way to the four column taps, which drive
the lanes' clock pins directly and the spine's registers through a buffer of
their own. On the first tries, on run c's placement, the lane pins came late:

=============================================  =====================
H-tree                                         lane pins, slow corner
=============================================  =====================
LVT BUFx16f, trunk buffer at the spine centre  336 ps
LVT BUFx12f, trunk buffer on the south edge    311 ps
SLVT BUFx12f, plain wires                      278 ps
SLVT BUFx12f, double width and spacing         231 ps
=============================================  =====================

Most of the delay was the 124 um wire from the pin, which the port's BUFx4
drives before any buffer of ours can be placed, since the channel under it
has no rows. The trunk now runs on the double-width rule with SLVT buffers
(nine cells). The builder makes the gated trees and pclk's tree first, then
the trees under the spine buffers, so that it balances each gate's finished
tree against the free registers. Each column's spine registers are then
brought to the lanes' registers by delay buffers ahead of the spine buffer.
The target is the lane pins' arrival plus the midpoint of the lane view's
min and max clock tree paths at the pins' slew. In run g::

    clock: lane pins at 238.5 ps, lane registers at 472.1 ps
    clock: column 0, 3 delay buffers, 207 registers at 465.4 ps, -6.7 ps from the lanes' registers
    clock: column 1, 0 delay buffers, 8471 registers at 476.2 ps, 4.1 ps from the lanes' registers
    clock: column 2, 0 delay buffers, 9307 registers at 470.9 ps, -1.3 ps from the lanes' registers

No spine register lies nearest column 3, so its spine buffer is removed.
Timed flat on the final netlists at the slow corner
(``scripts/engine_flat_clock.tcl``), with each lane's own parasitics:

==================================  ===========  ===========  ===========  ==========
figure                              run e        run f        run g        budget
==================================  ===========  ===========  ===========  ==========
clk to the lane clock pins          234 to 252   235 to 248   243 to 249   270 ps
spread of the lane clock pins       17.6 ps      12.7 ps      6.0 ps       20 ps
top registers against lanes' mean   30.6 ps      26.6 ps      32.4 ps      40 ps
insertion through the hierarchy     515.6 ps     512.5 ps     512.4 ps     595 ps
skew through the hierarchy          54.8 ps      49.6 ps      49.7 ps      100 ps
==================================  ===========  ===========  ===========  ==========

Once extracted, the lane pins spread by 6 to 18 ps between runs of the same
tree, against 1.8 ps on estimated wires, so that budget is the tightest.

Spine height
------------

Run c had the 80 um spine of the first placements. Its global route asked
for far more horizontal tracks over the spine's centre than it has, since
no horizontal layer crosses a lane. The global router reported 166,848
gcell edges over their adjusted capacity, by 280,168 tracks in all, and 8%
of the die asking for more than detailed routing can fill, up to 145% near
(369.4, 207.5) um.

The overflow lay between x = 350 and 525 um over the whole height of the
spine, where the write legs meet the final merge node and the intake and
write-stream registers. Repair on those detours left setup 403 ps short at
the slow corner (1,359 ends), so the run stopped before detailed routing.
Run d took the spine to 110 um and the placement density from 0.60 to 0.45.

Buffers over the lanes
----------------------

Run d routed globally with every edge within its free tracks and met setup
after repair, but the repair added 37,294 buffers on 34,831 nets, 30,823 of
them nets into or over the lanes, as cures of crosstalk that no limit of the
engine asks for. That would have taken the top to about 139,000 cells. Run e
turned those cures off (``tools/engine_hooks``) and kept the rest.

==========================================  ============  ============  ===========
figure                                      run c         run d         run e
==========================================  ============  ============  ===========
die (um)                                    817.6x335.3   817.6x365.0   817.6x365.0
spine                                       80.46 um      110.16 um     110.16 um
cells after placement (with taps, lanes)    94,166        94,166        95,243
utilization after placement                 77%           71%           71%
clock tree: setup, slow / fast              +45.5/+191.6  +8.7/+170.6   +36.3/+181.4
clock tree: hold, slow / fast               +13.7/+6.0    +19.4/+6.0    +20.3/+6.0
global route: edges over adjusted capacity  166,848       25,158        22,017
global route, before repair: setup slow     -367.9 ps     -89.3 ps      -142.1 ps
global route, after repair: setup slow      -402.7 ps     +40.6 ps      +7.2 ps
global route, after repair: hold fast       \-            +6.6 ps       +7.3 ps
buffers added by repair at global route     45,868        37,294        97
==========================================  ============  ============  ===========

Routing and repair
------------------

Run e's first sign-off stopped at the netlist readers, since each H-tree
buffer and its output net had the same name::

    ERROR: Cannot add cell `\clock_tree_centre' because a signal with the same name was already created

The nets now take the cell's name with ``_out``, and run f repeated run e
from the clock tree on. A look at the final netlists' ports found seven APB
address inputs (``apb_paddr[5]`` and six more) wired straight to logic: with
plenty of slack, repair had taken out their buffers, and the sign-off's
electrical check wants a buffer or inverter between every port and its
logic. Placement now keeps the input ports' buffers as placed, and run g
repeated the flow from placement.

Run e routed on M2 to M7 with no violation (2.65 m of wire). Extracted, it
missed by a little at both corners, and a repair round on its own
parasitics (``flow/engine/repair.tcl``: 24 cells resized, 2,403 hold
buffers, the touched nets routed again with no violation) closed it:

=====================  ==========  ==========  ==========  ==========  ==========  ==========
extracted              e, before   e, after    f, before   f, after    g, before   g, after
                       repair      repair      repair      repair      repair      repair
=====================  ==========  ==========  ==========  ==========  ==========  ==========
setup, slow corner     -33.2 ps    +0.2 ps     +1.9 ps     +1.9 ps     +20.0 ps    +20.0 ps
setup, fast corner     +171.3 ps   +171.3 ps   +184.8 ps   +184.8 ps   +184.1 ps   +184.1 ps
hold, slow corner      +1.6 ps     +30.7 ps    -2.2 ps     +27.8 ps    -6.0 ps     +25.2 ps
hold, fast corner      -4.4 ps     +10.9 ps    -9.5 ps     +10.8 ps    -12.5 ps    +10.6 ps
hold buffers added     \-          2,403       \-          2,735       \-          2,274
=====================  ==========  ==========  ==========  ==========  ==========  ==========

The worst setup path runs from ``u_write_merge.grant_q[2]`` to
``u_write_merge.port_q[537]`` through the write stream's select logic and
four hold buffers that the scan paths into ``port_q`` needed. Timed flat
through the lanes' final netlists and parasitics
(``scripts/engine_flat_timing.tcl``) run g gives setup +23.0 ps and hold
+21.6 ps at the slow corner, and +177.6 ps and +5.0 ps at the fast one; the
worst hold is on a scan path inside a lane's line buffer
(``line_data_q[176]``).

Run g has 102,561 standard cells besides taps and fill, 4.2% of them SLVT,
and 203,513 um2 of cells, taps and lanes over the core (71%). Its global
route left 18,446 gcell edges over the adjusted capacity, each with free
tracks, and its detailed route had no violation.

Die for RTL freeze
------------------

With the lane outline of 193.968 x 122.040 um and a 110.16 um spine, the
engine's die is **817.614 x 365.040 um (0.2985 mm2)**, against the plan's
estimate of 752 x 313 um. The width follows the lanes: four of them, three
10 um channels on the column grid and 5 um margins. The height is two lanes,
the spine and the margins, and the spine is set by its horizontal wiring, not
by its cells.

What failed or went unchecked
-----------------------------

* Run c stopped at global routing, as above; run d was not routed.
* The lane's views changed while run e was being made: its placement read
  those of lane run i, and lane run k, which added a buffer at every lane
  input, wrote new ones about when run e's clock tree started. Runs f and g
  read run k's views throughout their clock tree and routing (run g also its
  placement), and the flat checks above use run k's final netlist and
  parasitics. The RTL froze during run g's sign-off, with a change to the
  lane's drain sequencer, so the lane's run k no longer matches the RTL; the
  top's RTL changed only in checks that synthesis removes.
* Idle power is over its limit: see ``engine_signoff_g.rst``.
