Engine: slew behind the routed repair, and the top's ECO round
==============================================================

Run M passed sign-off's slack check on its own (``--only
parasitics,slack,electrical,corners``) but missed the slew limit on four
pins at SS, in both modes::

    rebuffer3188/A                                          0.320000    0.332117   -0.012117 (VIOLATED)
    u_line_fanout.g_column[3].data_q[328]$_DFFE_PP_/SI      0.320000    0.325748   -0.005748 (VIOLATED)
    _046535_/A                                              0.320000    0.325742   -0.005742 (VIOLATED)
    u_line_fanout.g_column[3].data_q[457]$_DFFE_PP_/QN      0.320000    0.325741   -0.005741 (VIOLATED)

Diagnosis
---------

All four pins sit on one net and the buffer behind it. The x1 scan flop
``data_q[457]`` of column 3's intake broadcast drives its functional loads
and the next flop of its chain, and setup repair on the routed layout split
that net with ``rebuffer3188``. Repair after routing runs timing repair only,
which does not check the slew of the nets that it rebuffers, and the last
slew repair ran at global routing, before those buffers existed. The flow's
own extraction then read the net just under 0.32 ns, while sign-off, whose
extraction reads slightly differently (``engine_timing_correlation.rst``),
read it up to 0.332 ns.

Fix
---

The top now has an ECO stage of its own (``flow/engine/eco.tcl``), the last
stage on the routed database. It extracts the repaired layout, repairs slew
and load with 10% in hand (``eco_slew_margin`` and ``eco_cap_margin``), then
setup and hold with the flow's margins, and routes what changed. The margin
keeps every net at 0.288 ns or less by the flow's extraction, which covers
the 4% that sign-off read more on run M.

In run N the round found two such nets, again behind setup repair's
rebuffers on the intake broadcast, and mended them by resizing two cells and
adding one buffer::

    rebuffer37874/A                       320.000  343.799  -23.799 (VIOLATED)
    rebuffer37873/Y                       320.000  337.743  -17.743 (VIOLATED)

The finish stage then reports no slew, load or fanout violation. Hold repair
in the same round added 465 buffers for endpoints within the hold margin,
and setup stayed at +48.7 ps (slow) with hold at +10.5 ps (fast).

Results
-------

In run N's whole sign-off (``engine_signoff_N.rst``) no pin misses the slew
limit at any corner or in either mode; the worst at SS in the functional
mode is 0.282 ns against 0.32 ns::

    u_write_merge.g_column[0].u_station.g_lane[0].g_entry[1].g_part[16].bits_q[20]$_DFF_P_/D    0.320000    0.281755    0.038245 (MET)

The electrical check failed on another item of the same check,
``port_buffers``, for which the ECO round now restores a port's buffer (see
the run's record).
