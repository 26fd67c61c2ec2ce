Lane: first full pass and the outline for RTL freeze
====================================================

Run h took the depth-8 lane (7,971 flops, 25,473 cells after synthesis) from
synthesis to GDS with the clock tree of ``lane_clock_leaf_gates.rst``, and
wrote the views for the top from the finished layout. Run i repeated it with
the outline set from run h's routed area, as described below, and gave the
same layout. Run i is the layout that was signed off and handed over.

Timing, one corner a session
----------------------------

From ``make lane-reports``, with the extracted parasitics of the finished
layout:

==============  =============  =============  ============  ============
stage           setup (slow)   setup (fast)   hold (slow)   hold (fast)
==============  =============  =============  ============  ============
placed          25.0 ps        257.0 ps       -11.6 ps      -13.3 ps
clock tree      38.2 ps        224.2 ps       17.9 ps       6.0 ps
finished        44.5 ps        251.7 ps       19.2 ps       5.5 ps
==============  =============  =============  ============  ============

No path misses at either corner, so the total negative slack is 0 at every
stage. Placement still repairs no hold, which the clock stage does. The
worst setup path at the slow corner is in the word coder, as at placement.
The worst hold at the fast corner (5.5 ps) sits just under the 6 ps that we
keep for flat timing across the lane edge.

Global routing left 14 gcell edges over their adjusted capacity by one track
each, all with free tracks, so nothing overflowed the real tracks. Detailed
routing ended with no violation. Memory write data did not show up among the
failing paths this time: the worst setup path into a memory has more than 44
ps of slack.

Area and outline
----------------

=====================================  ======================
figure                                 run h (and run i)
=====================================  ======================
standard cells (no taps, no fill)      32,506 (4.2% SLVT)
area of cells, taps and macros         11,560.9 um2
of which macros and taps               5,969.0 and 65.6 um2
core                                   191.808 x 119.880 um
die                                    193.968 x 122.040 um
utilization                            50.3%
=====================================  ======================

The routed lane measures 11,560.9 um2. At 52% utilization and 1.6:1 that
gives a core of 188.028 x 118.260 um (438 rows) and a die of 190.188 x
120.420 um. This is the outline figure for RTL freeze.

The floorplan now sizes the core from this routed area. It also keeps the
buffer macros' M4 pins on the 48 nm track grid with an even row count, which
is only possible every eighth row count: 436 rows (a 188.352 x 117.720 um
core) would put this lane at 52.1%, and 444 rows at 50.3%. The floorplan
rounds up, so the frozen lane keeps its 444 rows, a core of 191.808 x
119.880 um and a die of 193.968 x 122.040 um.

Views for the top
-----------------

All are written from the finished layout, under ``build/lane/``:

==============================  ===================================================
file                            content
==============================  ===================================================
``abstract/lane.lef``           outline, pins, M1 to M6 obstructed but for a window
                                two track pitches wide around each pin
``abstract/lane_slow.lib``,     one timing view a corner, each written in a session
``lane_typical.lib``,           of its own from the functional constraints without
``lane_fast.lib``               the driving cell
``abstract/lane_*.spef``        parasitics of each corner's session (the kit has one
                                set of extraction rules, so they match)
``final.v``                     netlist
``final.gds``                   layout with the kit's cells merged
==============================  ===================================================

The timing views now carry the routed tree: at the slow corner the clock
arcs of ``lane_slow.lib`` give 249 to 292 ps of latency over the input slew
range, against ideal clock arcs in the views written from the placed lane.

The obstruction was tried on a small top with the view of run f and 13 nets
to lane pins on M3 and M5. With a window one pitch wide the router left 10
spacing violations, all between the wire on a pin and the obstruction beside
it, because it holds an obstruction to the wide-metal spacing of 0.072 um on
M5. With two pitches it routed with none.

At the top, the spine flop that starts a lane's chain also drives one of the
lane's free_index or free_valid pins, so the router stopped there under
``--no-guess`` because a timing view cannot say that two pins carry one
signal. Inside the lane a scan_in pin reaches only the scan input of its
chain's first flop, a line_data register whose select scan_en holds in either
mode, so this message is let pass where it names a scan_in pin. Every other
joint input still stops a run.

Not checked
-----------

Flat timing across the lane edge with these views and parasitics is the
top's check. The hold margin at the fast corner (5.5 ps) is 0.5 ps under the
6 ps that we meant to keep for it.
