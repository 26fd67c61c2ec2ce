Engine: whole sign-off of run L
===============================

``signoff run signoff/engine.toml -j 10 --record`` ran whole on run L
(``engine_station_gates.rst``): the top's synthesized netlist (40,970 cells,
lanes as black boxes), its final DEF, and the GDS merged with lane run m's,
with the lane taken by its LEF, its Liberty views for each corner and its own
whole sign-off run (``lane_signoff_m.rst``). The configuration is that of
commit 2bce5d2: bumps written again for the new die, and the idle-lane clock
check as an extra bench. It ran for about three and a half hours. Its drc
check held 600 of the die's 2,997 windows of 10 um to the deck in about 85
minutes on ten jobs, window cutting included, and the machine's memory in use
stayed under 29 GB while this run was alone on it.

The run fails on two items, setup at the slow corner in the functional mode
and the static drop on VDD::

    FAIL  slack        35 of 36 items passed, 5307 s
            fail setup/func/SS: -0.008364 ns (at least 0), wr_ready to u_write_merge.port_q[365]$_DFFE_PP_/D; 26 of 24213 endpoints miss, by 0.08734 ns in all
    FAIL  ir           1 of 2 items passed, 11637 s
            fail drop/VDD: 2.2303 % (at most 2), 15.6 mV at u_lane6 (503.91, 66.603)

The setup miss is on the write-stream ready input, which fans out to the
enables of the 553 port registers through a tree of some twenty cells and
three hold buffers. The flow had read this path at +9.2 ps against the
lane views and its own extraction, and the project's flat timing at
+1.0 ps, so both read it 10 to 18 ps better than sign-off does. The next run
(run M, below) repairs with 30 ps in hand instead of 10.

The drop is the worst point of VDD, in lane 6, with the bumps written again
for the smaller die; run g, on the larger die and its own bumps, passed. The
grid and bump plan were not changed in this session.

The last lines of the run::

    PASS  routing      6 of 6 items passed, 13779 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL engine (not signed off): 26 passed; failed: ir, slack; open: size; not applicable: frozen, antenna, rebuilt, faults, record

Among its figures: 90,772 placed cells in the top, 2,569 mm of signal wire
and no router violation, 326.2 mW for the workload (303.7 mW of it in the
memories), and 244,608 logic cells over both levels.

Results
-------

=============  ======  =========================================================
check          result  figure or note
=============  ======  =========================================================
lock           pass
size           open    40,960 cells against at most 36,000 (listed)
design         pass    14 items, the extra bench included
structure      pass
bench          pass    13 items; intake 1,000 lines/kcycle, line-to-drain 291
equiv          pass
coverage       pass
rtl            pass
placement      pass
gatesim        pass    18 of 18 runs, from zeros, ones and a random start
mutants        pass    with the idle-lane clock check as an extra bench
crossings      pass    13 items
grid           pass
electrical     pass
parasitics     pass
slack          fail    setup -8.4 ps, func, SS, 26 endpoints from ``wr_ready``
corners        pass
lvs            pass    the lanes traced to their pins
power          pass    each lane with the 37.96 mW of its own run
macros         pass
drc            pass    600 windows; 477,979 markers of 14 stock rules not judged
exceptions     pass
constrained    pass
clocks         pass    16 items
sdc            pass
routing        pass    2,569 mm of signal wire, no router violation
levels         pass    lane run m's whole run, on the same GDS and RTL
goals          pass
ir             fail    VDD 2.23% (15.6 mV) at lane 6 against 2%; VSS passes
=============  ======  =========================================================

What failed or stays open
-------------------------

* slack: setup -8.4 ps at SS in the functional mode, 26 endpoints from
  ``wr_ready`` (``signoff/pending``).
* ir: 2.23% on VDD against 2% (``signoff/pending``).
* size: 40,960 cells against 36,000, listed before this run.
* The mutants pass only with the extra bench, which a release does not
  count (``signoff/pending``).

Run M
-----

Run M is run L's flow with a setup margin of 30 ps in the repairs (commit
after this record). Its own checks, flat: setup +23.3 ps at the slow corner,
hold +5.9 ps at the fast one, the top's latest register 35.5 ps after the
lanes' mean (budget 40, which run L missed by 0.7 ps), skew 68.4 ps, idle
12.8%, and all 49 scan chains. Sign-off's own timing on run M alone (``--only
parasitics,slack,electrical,corners``) passed slack on all 36 items (+29.9 ps
of setup at SS, +12.4 ps of hold at FF in the functional mode) but failed the
slew limit on four pins::

    fail slew/func/SS: 4 pins over; worst rebuffer3188/A 0.3321 ns (at most 0.32), u_line_fanout.g_column[3].data_q[328]$_DFFE_PP_/SI 0.3257 ns (at most 0.32)

No whole sign-off of run M has run.
