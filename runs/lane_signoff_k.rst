Lane: sign-off of the handed-over layout (run k)
================================================

``signoff run signoff/lane.toml -j 4 --record`` on the finished lane of run k
took 52 minutes. Every check of the layout and of timing now passes, and the
only failure is the gate-level simulation, for a reason outside the lane::

    SIGNOFF FAIL lane (not signed off): 27 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

Results
-------

=============  ======  ==========================================================
check          result  figures and notes
=============  ======  ==========================================================
lvs            pass    7 of 7 items; standard cells from the kit's GDS, memories
                       as black boxes
drc            pass    0 markers in the judged rules; 22,885 markers in 12 rules
                       that stock blocks break too
routing        pass    no router violation, 282 mm of signal wire on M2 to M6
placement      pass    50.5% (5,572 um2 of cells and 5,969 um2 of memories in a
                       22,994 um2 core), 32,867 cells
electrical     pass    13 of 13 items, every input port buffered
slack          pass    36 of 36 items, both modes, three corners
clocks         pass    mean arrival 240 ps (SS), skew 27.8 ps, port skew 15.4 ps,
                       clock slew 23.8 ps
grid, ir       pass    static drop 0.22% (1.5 mV) against 1%
power          pass    38.0 mW on the workload, 32.9 mW of it the memories'
                       given figures
equiv, rtl     pass    final netlist equal to the synthesized one and to the RTL
bench,         pass    mutants 86.7% caught (90% of the control ones)
coverage,
mutants
gatesim        fail    0 of 18 runs, see below
=============  ======  ==========================================================

Timing, with the parasitics that sign-off extracts:

========================  ==========  ==========  ==========
figure                    SS          TT          FF
========================  ==========  ==========  ==========
setup slack, func         54.0 ps     280.1 ps    327.0 ps
hold slack, func          21.4 ps     9.9 ps      4.9 ps
setup slack, shift        4.74 ns     4.81 ns     4.86 ns
mean clock arrival        239.9 ps    174.7 ps    138.5 ps
========================  ==========  ==========  ==========

The lane's own checks (``make lane-own-checks``) on the same layout:

=================================  ===========  ==========
figure                             value        target
=================================  ===========  ==========
insertion delay (slow)             261.0 ps     290 ps
skew (slow)                        32.7 ps      40 ps
insertion delay (fast)             149.5 ps
skew (fast)                        17.3 ps      40 ps
utilization                        50.5%        52%
SLVT share                         0.9%         25%
withdrawn memory in final.v        none
=================================  ===========  ==========

What fails
----------

All 18 gate-level runs stop at the first clock edge, on the synthesized and
the final netlist, from random starts and from all ones::

    fail synth/test=workload: fails from seed2, ones: %Error: write_merge.sv:175: Assertion failed in engine_tb.dut.u_write_merge: 'assert' failed.
    fail final/test=workload: fails from seed2, seed3, ones: %Error: write_merge.sv:175: Assertion failed in engine_tb.dut.u_write_merge: 'assert' failed.
    [1.0 ns] %Error: write_merge.sv:175: Assertion failed in engine_tb.dut.u_write_merge: 'assert' failed.

The assertion belongs to the top's ``write_merge``. It is enabled by
``local_reset_n``, a register of the top, and checks ``centre_fill``,
``centre_valid_q`` and ``from_centre``, also registers of the top. From an
unknown start all four can hold any value at the first edge, before the
reset has reached them, so the check cannot pass in any run whatever the
lane does. It needs an RTL change in ``rtl/top``: the assertion should wait
until a reset has been seen. The open-item row for it is::

    lane:gatesim:*  the top's write_merge assertion (rtl/top/write_merge.sv line 175) fires at the first edge, 1.0 ns, from random and all-ones starts in all 18 runs; its guard and operands are registers of the top, before any reset

Sign-off allows one list of open items, and the project keeps it in
``tb/pending``, so the row is not entered in ``signoff/pending``.

Not checked
-----------

``levels`` and ``faults`` have nothing to judge in the lane. The 6 ps hold
margin for flat timing is not split by path in this run (4.9 ps at FF is the
lane's worst end, internal or at a pin). Flat timing with the top is the
top's check.
