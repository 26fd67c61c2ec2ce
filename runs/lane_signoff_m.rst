Lane: 436 rows at 52%, signed off (run m)
=========================================

Run l was signed off with a core of 444 rows, 50.5% of which the routed
lane used against the planned 52%. The floorplan had taken the row count
that the routed area wanted (437.4 rows at 1.6:1) up to the next count that
keeps the buffer memories' M4 pins on their tracks, which come in steps of
eight rows. It now takes the nearest such count, 436, and sizes the width so
that the core holds the target, which moves the aspect ratio from 1.600 to
1.605. The utilization check now fails more than half a point either side of
52%; on run l's layout it fails::

    utilization: FAIL 50.5% is more than 0.5 points from the 52% target

Run m is the frozen RTL (with the slot allocator's check waiting for a first
reset, commit 5571f79) on that floorplan, with the flow of commit b77158f.
The router finished clean, and ``signoff run signoff/lane.toml -j 4
--record`` gave::

    SIGNOFF PASS lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first whole run on this layout (build/lane/signoff_m.log) was stopped
part-way, because the top's RTL, which the lane's bench runs in, changed
under it; the run above started after the top's RTL was final (commit
8a6acd9).

======================  ===========  ===========
figure                  run l        run m
======================  ===========  ===========
core                    191.808 x    188.892 x
                        119.880 um   117.720 um
die                     193.968 x    191.052 x
                        122.040 um   119.880 um
utilization             50.5%        51.9%
setup slack, SS         31.8 ps      63.0 ps
hold slack, FF          5.9 ps       5.5 ps
hold slack, SS          21.9 ps      23.0 ps
shift setup slack, SS   4.73 ns      4.76 ns
clock latency (mean)    234.6 ps     228.4 ps
clock skew              35.0 ps      28.6 ps
port skew               24.1 ps      17.8 ps
placed cells            32,826       31,922
signal wire             289 mm       280 mm
static drop             0.22%        0.26%
power, workload         38.0 mW      38.0 mW
mutants (all, control)  86.7%, 95%   86.7%, 95%
coverage (lines, br.)   100%, 100%   100%, 100%
gatesim                 18 of 18     18 of 18
======================  ===========  ===========

The lane's views for the top (LEF, and Liberty and SPEF for each corner, one
corner a session) were written from run m's final database, and the top was
laid out on them (``engine_station_gates.rst``).

Second whole run under the frozen outline
-----------------------------------------

At RTL freeze the locked limits gained the lane's outline as a goal
(``die_area_um2`` at most 22,910 um2) and a note on the planned size. Lane
run m's database was signed off again, unchanged, with ``signoff run
signoff/lane.toml -j 4`` from the project itself (lock compared):

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal the first run's (die 22,903.3 um2, setup +63.0 ps, hold
+5.5 ps, static drop 0.26%). The top's whole run on run N read this report
for its levels check. The bench gained reset-value checks afterwards, which
move its busy window to 3,548 ns, so the lane's bench figures in
``runs/signoff.csv`` were renewed with ``--only bench --record``.
