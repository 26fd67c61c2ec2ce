Lane: first full pass and the outline for RTL freeze
====================================================

Run h took the depth-8 lane (7,971 flops, 25,473 cells after synthesis) from
synthesis to GDS with the clock tree of ``lane_clock_leaf_gates.rst``, and
wrote the views for the top from the finished layout. Run i repeated it with
the outline set from run h's routed area, as described below, and gave the
same layout. Its sign-off (``lane_signoff_i.rst``) asked for a buffer at every
input port and a corrected GDS merge, and run k is run i with both. Run k is
the layout that was signed off and handed over. Run j tried the port
buffers in a folder of its own. Left to choose, placement took an SLVT
BUFx3 for all 595 of them, so it now names an RVT BUFx2, with which run j
gave the same layout as run k.

Timing, one corner a session
----------------------------

From ``make lane-reports``, with the extracted parasitics of the finished
layout:

==============  =============  =============  ============  ============
stage, run      setup (slow)   setup (fast)   hold (slow)   hold (fast)
==============  =============  =============  ============  ============
placed, i       25.0 ps        257.0 ps       -11.6 ps      -13.3 ps
clock tree, i   38.2 ps        224.2 ps       17.9 ps       6.0 ps
finished, i     44.5 ps        251.7 ps       19.2 ps       5.5 ps
placed, k       41.6 ps        262.9 ps       13.4 ps       -2.0 ps
clock tree, k   51.7 ps        250.3 ps       20.7 ps       6.0 ps
finished, k     45.0 ps        251.0 ps       21.6 ps       5.0 ps
==============  =============  =============  ============  ============

The input buffers of run k add delay on the input paths, which is why its
placed hold is better than run i's.

No path misses at either corner, so the total negative slack is 0 at every
stage. Placement still repairs no hold, which the clock stage does. The
worst setup path at the slow corner is in the word coder, as at placement.
In run i the worst hold at the fast corner (5.5 ps) is on a scan path inside
the line buffer (``entry[3][474]`` to ``entry[3][346]``). The paths at the
lane's pins, for which we keep 6 ps of hold in hand for flat timing across
the lane edge, have 6.7 ps from the inputs (``line_data[468]``) and 19.6 ps
to the outputs (``wr_data[303]``). Run k was not split so.

Global routing left 14 gcell edges (2 in run k) over their adjusted
capacity by one track each, all with free tracks, so nothing overflowed the
real tracks. Detailed routing ended with no violation. Memory write data did not show up among the
failing paths this time: the worst setup path into a memory has more than 44
ps of slack.

Area and outline
----------------

=====================================  ===================  ===================
figure                                 run h (and run i)    run k
=====================================  ===================  ===================
standard cells (no taps, no fill)      32,506 (4.2% SLVT)   32,867 (0.9% SLVT)
area of cells, taps and macros         11,560.9 um2         11,606.7 um2
of which macros and taps               5,969.0, 65.6 um2    5,969.0, 65.6 um2
core                                   191.808 x 119.880    191.808 x 119.880
die                                    193.968 x 122.040    193.968 x 122.040
utilization                            50.3%                50.5%
insertion delay and skew (slow)        270.9 ps, 35.7 ps    261.0 ps, 32.7 ps
insertion delay and skew (fast)        154.6 ps, 18.6 ps    149.5 ps, 17.3 ps
=====================================  ===================  ===================

The routed lane of run k measures 11,606.7 um2. At 52% utilization and 1.6:1
that gives a core of 188.784 x 118.260 um (438 rows) and a die of 190.944 x
120.420 um. This is the outline figure for RTL freeze. Run h's area
(11,560.9 um2) gave 188.028 x 118.260 um, and the floorplan was set from
that.

The floorplan now sizes the core from this routed area. It also keeps the
buffer macros' M4 pins on the 48 nm track grid with an even row count, which
is only possible every eighth row count: 436 rows (a 188.352 x 117.720 um
core) would put this lane at 52.1%, and 444 rows at 50.3%. The floorplan
rounds up, so the frozen lane keeps its 444 rows, a core of 191.808 x
119.880 um and a die of 193.968 x 122.040 um, from either area.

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

The timing views now carry the routed tree: in run k the latest clock arcs
of ``lane_slow.lib`` give 241 to 284 ps over the range of input slews (142 to
164 ps in ``lane_fast.lib``), where the views written from the placed lane
had ideal clock arcs.

The obstruction was tried on a small top with the view of run f and 13 nets
to lane pins on M3 and M5. With a window one pitch wide the router left 10
spacing violations, all between the wire on a pin and the obstruction beside
it, because it holds an obstruction to the wide-metal spacing of 0.072 um on
M5. With two pitches it routed with none.

At the top, the spine flop that starts a lane's chain also drives one of the
lane's free_index or free_valid pins, so the router stopped there under
in its strict mode (see ``tools/``) because a timing view cannot say that two pins carry one
signal. Inside the lane a scan_in pin reaches only the scan input of its
chain's first flop, a line_data register whose select scan_en holds in either
mode, so this message is let pass where it names a scan_in pin. Every other
joint input still stops a run.

Not checked
-----------

Flat timing across the lane edge with these views and parasitics is the
top's check.
