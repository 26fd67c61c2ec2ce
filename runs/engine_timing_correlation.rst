Engine: the flow's timing against sign-off's (run L)
====================================================

The engine's port budgets count from the clock tree's mean arrival. When the
constraints are read, sign-off's ``at_mean_arrival`` picks the register whose
clock comes nearest the mean, and every input and output delay of ``clk`` is
then timed from that register's clock pin. On run L, sign-off read -8.4 ps of
setup at SS in the functional mode, from ``wr_ready`` into the registers of
``u_write_merge.port_q``, where the flow's finish report had +9.2 ps on the
same path and the flat timing check +1.0 ps (``engine_signoff_L.rst``). We
measured where those 17.6 ps come from, on run L's own database and files,
and what they mean for the margin that the repairs keep.

How it was measured
-------------------

Every session times run L's routed top (90,772 placed cells and its fill) with
the lane taken by lane run m's views, one mode at a time, on one thread. The
flow's setup is that of its finish stage, and sign-off's is that of its
timing check as its own script ran it. They differ in these inputs:

================  ===========================================  ===========================================
input             flow (finish stage)                          sign-off (timing check)
================  ===========================================  ===========================================
timer             the router's own                             OpenROAD 26Q2
corners           slow and fast in one session                 one corner a session (SS, FF)
cell Liberty      the platform's run-time copy                 the kit's, with sign-off's copies of the
                                                               SEQ libraries (no ``when`` on the clock
                                                               gates' GCLK arcs)
lane views        ``lane_slow.lib`` and ``lane_fast.lib``      the same two files
                  of lane run m
parasitics        ``final_slow.spef``, ``final_fast.spef``     ``parasitics/SS.spef``, ``FF.spef``
                  (the router's extraction)                    (OpenROAD's extraction, with the kit's
                                                               via resistances)
order             constraints read before the parasitics       parasitics read, then the constraints,
                                                               then the parasitics again
scan enable       left free (``flow_scan_free``)               held low in the functional mode
checks            the timer's defaults                         on-chip variation named, gated-clock and
                                                               recovery checks on
derates           5% early and late, from the SDC              the same lines
uncertainty       30 ps setup, 10 ps hold, from the SDC        the same lines
================  ===========================================  ===========================================

Both ends reproduce their reports exactly. The flow's setup read +9.2 ps of
setup at the slow corner and +10.5 ps of hold at the fast one, as in
``finish.log``. Sign-off's setup read -8.36 ps of setup at SS and +12.07 ps of
hold at FF in the functional mode, and +319.87 and +10.41 ps in the shift
mode, as in its ``sta.tsv``. We then swapped sign-off's inputs into the flow's
setup one at a time, in the order of the steps below, so that each step
changes one input against the step before. A session took 35 s in the
router's timer (2.0 GB) and about 5 minutes in OpenROAD (3.8 GB).
``scripts/timing_correlation.py`` reads two or more sets of path reports and
lists each endpoint's slack, and with two sets it splits each change into
launch latency, data path, capture latency, port delay, uncertainty,
reconvergence pessimism and the library check (signs as their effect on
slack, "rest" is what the parts leave unexplained)::

    scripts/timing_correlation.py --check setup flow=FLOW/setup_slow.rpt sign-off=SIGNOFF/setup_slow.rpt

It exits 1 on a report without paths, and it names the endpoints whose parts
leave more than 0.5 ps unexplained (seen on a report with its library setup
lines removed).

Worst paths
-----------

Each table lists the worst 20 endpoints of either setup (or of sign-off alone
where noted), with the flow's slack, sign-off's, and the change split into its
parts, in ps. Setup is at SS (the flow's slow corner), hold at FF (its fast
corner).

Functional mode, setup at SS:

=====================================  ====  ========  ======  ======  ====  =======  ====  ===========  =========  =======  ====
endpoint                               flow  sign-off  change  launch  data  capture  port  uncertainty  pessimism  library  rest
=====================================  ====  ========  ======  ======  ====  =======  ====  ===========  =========  =======  ====
u_write_merge.port_q[365]$_DFFE_PP_/D   9.9      -8.4   -18.3   -19.2  -7.3     +8.2  +0.0         +0.0       +0.0     -0.1  +0.0
u_write_merge.port_q[521]$_DFFE_PP_/D   9.2      -8.2   -17.4   -19.2  -6.5     +8.3  +0.0         +0.0       +0.0     -0.1  +0.0
u_write_merge.port_q[375]$_DFFE_PP_/D  10.6      -7.5   -18.1   -19.2  -6.7     +7.9  +0.0         +0.0       +0.0     -0.1  -0.0
u_write_merge.port_q[96]$_DFFE_PP_/D   10.0      -7.5   -17.4   -19.2  -6.6     +8.4  +0.0         +0.0       +0.0     +0.0  -0.0
u_write_merge.port_q[71]$_DFFE_PP_/D   12.5      -5.1   -17.6   -19.2  -5.4     +7.1  +0.0         +0.0       +0.0     -0.1  -0.0
u_write_merge.port_q[354]$_DFFE_PP_/D  12.9      -5.0   -17.9   -19.2  -6.9     +8.2  +0.0         +0.0       +0.0     -0.1  +0.0
u_write_merge.port_q[91]$_DFFE_PP_/D   10.9      -4.9   -15.8   -19.2  +0.5     +8.3  +0.0         +0.0       +0.0     -5.4  +0.0
u_write_merge.port_q[377]$_DFFE_PP_/D  12.9      -4.7   -17.6   -19.2  -6.3     +7.9  +0.0         +0.0       +0.0     -0.1  +0.0
u_write_merge.port_q[359]$_DFFE_PP_/D  12.0      -4.4   -16.4   -19.2  -0.0     +8.2  +0.0         +0.0       +0.0     -5.4  +0.0
u_write_merge.port_q[373]$_DFFE_PP_/D  12.6      -3.9   -16.4   -19.2  +0.3     +7.9  +0.0         +0.0       +0.0     -5.5  -0.0
u_write_merge.port_q[432]$_DFFE_PP_/D  14.0      -3.4   -17.4   -19.2  -6.6     +8.4  +0.0         +0.0       +0.0     -0.0  -0.0
u_write_merge.port_q[183]$_DFFE_PP_/D  14.5      -3.4   -17.9   -19.2  -6.0     +7.3  +0.0         +0.0       +0.0     +0.0  +0.0
u_write_merge.port_q[190]$_DFFE_PP_/D  13.9      -3.3   -17.2   -19.2  -5.2     +7.3  +0.0         +0.0       +0.0     -0.1  -0.0
u_write_merge.port_q[362]$_DFFE_PP_/D  15.6      -2.9   -18.5   -19.2  -7.5     +8.2  +0.0         +0.0       +0.0     -0.1  +0.0
u_write_merge.port_q[97]$_DFFE_PP_/D   11.5      -2.4   -13.9   -19.2  +2.3     +8.4  +0.0         +0.0       +0.0     -5.4  -0.0
u_write_merge.port_q[433]$_DFFE_PP_/D  15.4      -2.2   -17.6   -19.2  -6.8     +8.4  +0.0         +0.0       +0.0     -0.0  +0.0
u_write_merge.port_q[51]$_DFFE_PP_/D   14.3      -1.9   -16.2   -19.2  -5.3     +8.3  +0.0         +0.0       +0.0     -0.1  -0.0
u_write_merge.port_q[132]$_DFFE_PP_/D  11.3      -1.9   -13.1   -19.2  +3.0     +8.4  +0.0         +0.0       +0.0     -5.4  -0.0
u_write_merge.port_q[351]$_DFFE_PP_/D  15.7      -1.6   -17.3   -19.2  -6.2     +8.2  +0.0         +0.0       +0.0     -0.1  +0.0
u_write_merge.port_q[370]$_DFFE_PP_/D  15.0      -1.3   -16.3   -19.2  +0.1     +8.2  +0.0         +0.0       +0.0     -5.4  -0.0
u_write_merge.port_q[488]$_DFFE_PP_/D  15.6      -0.8   -16.4   -19.2  +0.4     +7.8  +0.0         +0.0       +0.0     -5.5  -0.0
=====================================  ====  ========  ======  ======  ====  =======  ====  ===========  =========  =======  ====

The flow's own list adds ``port_q[488]``. Every one of these paths starts at
``wr_ready``.

Functional mode, hold at FF (sign-off's worst 20; the flow's own worst 20 are
shift paths into SI pins, which sign-off does not time in this mode):

======================================  ====  ========  ======  ======  ====  =======  ====  ===========  =========  =======  ====
endpoint                                flow  sign-off  change  launch  data  capture  port  uncertainty  pessimism  library  rest
======================================  ====  ========  ======  ======  ====  =======  ====  ===========  =========  =======  ====
...nout.centre_data_q[285]$_DFFE_PP_/D  12.1      12.1    -0.0    +9.8  -0.2    -10.6  +0.0         -0.0       +1.0     +0.0  -0.0
...nout.centre_data_q[288]$_DFFE_PP_/D  12.2      12.2    -0.0    +9.8  -0.3    -10.6  +0.0         -0.0       +1.0     +0.0  +0.0
...nout.centre_data_q[287]$_DFFE_PP_/D  12.4      12.2    -0.2    +9.8  -0.4    -10.6  +0.0         -0.0       +1.0     +0.0  -0.0
...nout.centre_data_q[290]$_DFFE_PP_/D  12.3      12.3    -0.1    +9.8  -0.3    -10.6  +0.0         -0.0       +1.0     +0.0  -0.0
...ane[2].spine_data_q[43]$_DFFE_PP_/D  13.4      12.9    -0.5    +9.5  -0.4    -10.7  +0.0         -0.0       +1.0     +0.0  +0.0
...nout.centre_data_q[286]$_DFFE_PP_/D  13.2      13.0    -0.2    +9.8  -0.4    -10.6  +0.0         -0.0       +1.0     +0.0  -0.0
...ane[1].spine_data_q[12]$_DFFE_PP_/D  13.9      13.1    -0.8    +9.5  -0.5    -10.8  +0.0         -0.0       +1.0     -0.0  +0.0
...ane[1].spine_data_q[53]$_DFFE_PP_/D  14.1      13.1    -1.0    +9.6  -0.8    -10.8  +0.0         -0.0       +1.0     -0.0  +0.0
...ane[1].spine_data_q[56]$_DFFE_PP_/D  13.9      13.3    -0.7    +9.5  -0.4    -10.8  +0.0         -0.0       +1.0     -0.0  +0.0
...ane[0].spine_data_q[28]$_DFFE_PP_/D  14.6      13.3    -1.3    +9.4  -1.1    -10.7  +0.0         -0.0       +1.0     -0.0  +0.0
...ane[0].spine_data_q[34]$_DFFE_PP_/D  13.7      13.3    -0.3    +9.7  -0.4    -10.7  +0.0         -0.0       +1.0     +0.0  -0.0
...nout.centre_data_q[209]$_DFFE_PP_/D  13.8      13.4    -0.4    +9.8  -0.5    -10.7  +0.0         -0.0       +1.0     +0.0  -0.0
...ane[1].spine_data_q[40]$_DFFE_PP_/D  14.2      13.4    -0.8    +9.6  -0.5    -10.9  +0.0         -0.0       +1.0     -0.0  +0.0
...nout.centre_data_q[160]$_DFFE_PP_/D  13.6      13.4    -0.1    +9.8  -0.2    -10.7  +0.0         -0.0       +1.0     +0.0  -0.0
...ane[1].spine_data_q[49]$_DFFE_PP_/D  14.2      13.5    -0.7    +9.6  -0.5    -10.8  +0.0         -0.0       +1.0     -0.0  +0.0
...nout.centre_data_q[104]$_DFFE_PP_/D  13.7      13.6    -0.2    +9.5  -0.3    -10.5  +0.0         -0.0       +1.0     +0.0  -0.0
...ane[1].spine_data_q[18]$_DFFE_PP_/D  14.4      13.6    -0.8    +9.6  -0.6    -10.9  +0.0         -0.0       +1.0     -0.0  -0.0
...ane[1].spine_data_q[51]$_DFFE_PP_/D  14.3      13.6    -0.7    +9.6  -0.5    -10.8  +0.0         -0.0       +1.0     -0.0  +0.0
...nout.centre_data_q[108]$_DFFE_PP_/D  13.8      13.7    -0.2    +9.5  -0.3    -10.4  +0.0         -0.0       +1.0     +0.0  +0.0
...nout.centre_data_q[297]$_DFFE_PP_/D  13.9      13.7    -0.2    +9.8  -0.1    -10.9  +0.0         -0.0       +1.1     +0.0  -0.0
======================================  ====  ========  ======  ======  ====  =======  ====  ===========  =========  =======  ====

Shift mode, setup at SS (every path is the APB crossing into the event
counters, bounded by ``set_max_delay`` without clock latency):

======================================  =====  ========  ======  ======  =====  =======  ====  ===========  =========  =======  ====
endpoint                                flow   sign-off  change  launch  data   capture  port  uncertainty  pessimism  library  rest
======================================  =====  ========  ======  ======  =====  =======  ====  ===========  =========  =======  ====
...nters.answer_data_q[26]$_DFFE_PP_/D  301.9     319.9   +18.0    -0.0  +17.9     +0.0  +0.0         +0.0       +0.0     +0.0  +0.0
...nters.answer_data_q[27]$_DFFE_PP_/D  304.6     322.3   +17.7    -0.0  +17.7     +0.0  +0.0         +0.0       +0.0     -0.1  +0.0
...nters.answer_data_q[25]$_DFFE_PP_/D  306.9     326.1   +19.1    -0.0  +19.0     +0.0  +0.0         +0.0       +0.0     +0.1  -0.0
...nters.answer_data_q[28]$_DFFE_PP_/D  308.5     326.8   +18.3    -0.0  +18.1     +0.0  +0.0         +0.0       +0.0     +0.2  +0.0
...nters.answer_data_q[18]$_DFFE_PP_/D  309.7     328.8   +19.1    -0.0  +18.8     +0.0  +0.0         +0.0       +0.0     +0.2  -0.0
...nters.answer_data_q[23]$_DFFE_PP_/D  311.9     330.2   +18.3    -0.0  +18.2     +0.0  +0.0         +0.0       +0.0     +0.1  -0.0
...nters.answer_data_q[22]$_DFFE_PP_/D  313.6     332.4   +18.8    -0.0  +18.7     +0.0  +0.0         +0.0       +0.0     +0.1  -0.0
...nters.answer_data_q[24]$_DFFE_PP_/D  315.8     334.5   +18.7    -0.0  +18.6     +0.0  +0.0         +0.0       +0.0     +0.0  +0.0
...nters.answer_data_q[20]$_DFFE_PP_/D  316.6     334.4   +17.8    -0.0  +17.6     +0.0  +0.0         +0.0       +0.0     +0.2  -0.0
...nters.answer_data_q[21]$_DFFE_PP_/D  317.0     336.3   +19.3    -0.0  +19.1     +0.0  +0.0         +0.0       +0.0     +0.2  -0.0
...nters.answer_data_q[30]$_DFFE_PP_/D  317.4     336.2   +18.8    -0.0  +18.5     +0.0  +0.0         +0.0       +0.0     +0.2  -0.0
...nters.answer_data_q[17]$_DFFE_PP_/D  320.5     339.7   +19.2    -0.0  +19.0     +0.0  +0.0         +0.0       +0.0     +0.2  -0.0
...nters.answer_data_q[19]$_DFFE_PP_/D  320.6     337.9   +17.3    -0.0  +17.2     +0.0  +0.0         +0.0       +0.0     +0.1  -0.0
...nters.answer_data_q[29]$_DFFE_PP_/D  321.9     339.9   +18.0    -0.0  +17.7     +0.0  +0.0         +0.0       +0.0     +0.2  +0.0
...nters.answer_data_q[31]$_DFFE_PP_/D  325.6     342.2   +16.6    -0.0  +16.5     +0.0  +0.0         +0.0       +0.0     +0.2  -0.0
...nters.answer_data_q[16]$_DFFE_PP_/D  331.9     347.6   +15.7    -0.0  +15.4     +0.0  +0.0         +0.0       +0.0     +0.3  +0.0
...nters.answer_data_q[13]$_DFFE_PP_/D  336.9     353.1   +16.2    -0.0  +15.9     +0.0  +0.0         +0.0       +0.0     +0.3  +0.0
...nters.answer_data_q[14]$_DFFE_PP_/D  337.9     353.6   +15.7    -0.0  +15.4     +0.0  +0.0         +0.0       +0.0     +0.3  -0.0
...nters.answer_data_q[15]$_DFFE_PP_/D  345.6     362.0   +16.3    -0.0  +15.5     +0.0  +0.0         +0.0       +0.0     +0.9  -0.0
...nters.answer_data_q[11]$_DFFE_PP_/D  349.3     366.0   +16.8    -0.0  +16.4     +0.0  +0.0         +0.0       +0.0     +0.3  +0.0
======================================  =====  ========  ======  ======  =====  =======  ====  ===========  =========  =======  ====

Shift mode, hold at FF:

======================================  ====  ========  ======  ======  ====  =======  ====  ===========  =========  =======  ====
endpoint                                flow  sign-off  change  launch  data  capture  port  uncertainty  pessimism  library  rest
======================================  ====  ========  ======  ======  ====  =======  ====  ===========  =========  =======  ====
....g_lane[4].entry_q[72]$_DFFE_PP_/SI  11.4      10.4    -1.0    +9.2  -0.8    -10.3  +0.0         -0.0       +0.9     +0.0  -0.0
...out.centre_data_q[255]$_DFFE_PP_/SI  11.4      10.4    -1.0    +9.7  -0.9    -10.9  +0.0         -0.0       +1.1     +0.0  -0.0
....g_lane[7].entry_q[19]$_DFFE_PP_/SI  11.3      10.4    -0.8    +9.4  -0.7    -10.5  +0.0         -0.0       +1.0     +0.0  +0.0
...ne[4].credit_return_q$_SDFF_PP0_/SI  10.5      10.5    +0.0    +9.3  -0.2    -10.2  +0.0         -0.0       +1.0     +0.1  +0.0
....g_lane[3].entry_q[77]$_DFFE_PP_/SI  11.7      10.6    -1.1    +9.7  -0.9    -10.9  +0.0         -0.0       +1.0     -0.0  +0.0
....g_lane[6].entry_q[55]$_DFFE_PP_/SI  11.9      10.6    -1.3    +9.6  -1.3    -10.5  +0.0         -0.0       +1.0     -0.1  -0.0
...y[1].g_part[7].bits_q[7]$_DFF_P_/SI  10.8      10.6    -0.1    +9.6  -0.2    -10.6  +0.0         -0.0       +1.0     +0.0  -0.0
...out.centre_data_q[375]$_DFFE_PP_/SI  11.7      10.7    -1.0    +9.5  -1.0    -10.5  +0.0         -0.0       +1.0     +0.0  -0.0
...[1].g_part[2].bits_q[17]$_DFF_P_/SI  11.0      10.7    -0.4    +9.8  -0.4    -10.8  +0.0         -0.0       +1.0     +0.0  +0.0
...skid.spare_data_q[293]$_DFFE_PP_/SI  10.8      10.7    -0.2    +9.7  -0.1    -10.8  +0.0         -0.0       +1.1     +0.0  -0.0
....g_lane[7].entry_q[89]$_DFFE_PP_/SI  11.0      10.7    -0.3    +9.4  -0.2    -10.6  +0.0         -0.0       +1.0     +0.0  +0.0
...[1].g_part[2].bits_q[13]$_DFF_P_/SI  10.9      10.7    -0.2    +9.8  -0.2    -10.9  +0.0         -0.0       +1.0     +0.0  +0.0
...g_column[0].slot_q[19]$_DFFE_PP_/SI  11.5      10.7    -0.8    +9.0  -0.8    -10.1  +0.0         -0.0       +0.9     +0.1  +0.0
..._column[0].data_q[127]$_DFFE_PP_/SI  10.9      10.7    -0.1   +10.1  -0.3    -11.1  +0.0         -0.0       +1.1     +0.1  +0.0
...out.centre_data_q[429]$_DFFE_PP_/SI  11.3      10.8    -0.6    +9.8  -0.5    -10.9  +0.0         -0.0       +1.1     +0.0  -0.0
...u_skid.main_data_q[25]$_DFFE_PP_/SI  11.5      10.8    -0.7    +9.4  -0.6    -10.5  +0.0         -0.0       +1.0     -0.0  -0.0
...skid.spare_data_q[270]$_DFFE_PP_/SI  11.6      10.8    -0.7    +9.8  -0.7    -10.9  +0.0         -0.0       +1.0     +0.0  +0.0
...e.g_lane[1].entry_q[7]$_DFFE_PP_/SI  12.0      10.9    -1.1    +9.3  -0.7    -10.7  +0.0         -0.0       +1.1     -0.1  -0.0
...out.centre_data_q[353]$_DFFE_PP_/SI  11.1      10.9    -0.2    +9.6  -0.1    -10.9  +0.0         -0.0       +1.1     +0.0  -0.0
..._skid.main_data_q[277]$_DFFE_PP_/SI  11.1      10.9    -0.2    +9.7  -0.2    -10.8  +0.0         -0.0       +1.0     +0.0  +0.0
...g_column[2].data_q[68]$_DFFE_PP_/SI  11.2      10.9    -0.3    +9.3  -0.3    -10.4  +0.0         -0.0       +1.0     +0.1  +0.0
..._skid.main_data_q[342]$_DFFE_PP_/SI  11.2      10.9    -0.3    +9.7  -0.2    -10.8  +0.0         -0.0       +1.0     +0.0  -0.0
...outer.spine_slot_q[24]$_DFFE_PP_/SI  11.2      11.0    -0.2    +9.2  -0.2    -10.2  +0.0         -0.0       +0.9     +0.0  +0.0
...[5].read_pointer_q[0]$_SDFF_PP0_/SI  11.0      11.0    -0.0    +9.3  -0.3    -10.2  +0.0         -0.0       +1.0     +0.1  +0.0
...e[7].column_data_q[41]$_DFFE_PP_/SI  11.1      11.1    +0.1    +9.2  -0.2    -10.0  +0.0         -0.0       +0.9     +0.1  +0.0
...u_skid.main_data_q[92]$_DFFE_PP_/SI  11.2      11.1    -0.2    +9.1  -0.3     -9.9  +0.0         -0.0       +0.9     +0.0  +0.0
....g_lane[2].entry_q[14]$_DFFE_PP_/SI  11.3      11.1    -0.3    +9.4  -0.2    -10.5  +0.0         -0.0       +1.0     +0.0  -0.0
...e[5].dispatch_valid_q$_SDFF_PP0_/SI  11.2      11.3    +0.1    +9.3  -0.1    -10.2  +0.0         -0.0       +1.0     +0.1  +0.0
...g_column[0].data_q[67]$_DFFE_PP_/SI  11.3      11.3    +0.0    +9.8  -0.3    -10.7  +0.0         -0.0       +1.0     +0.2  -0.0
======================================  ====  ========  ======  ======  ====  =======  ====  ===========  =========  =======  ====

Where the gap comes from
------------------------

Each step takes one more input from sign-off. The figures are the slack at
sign-off's worst endpoint of each column, with the step's change below the
flow's, in ps: ``u_write_merge.port_q[365]$_DFFE_PP_/D`` (functional setup),
``u_event_counters.answer_data_q[26]$_DFFE_PP_/D`` (shift setup),
``u_line_fanout.centre_data_q[285]$_DFFE_PP_/D`` (functional hold) and
``u_completion_merge.g_lane[4].entry_q[72]$_DFFE_PP_/SI`` (shift hold).

====  =========================================  ==========  ===========  =========  ==========
step  input taken from sign-off                  func setup  shift setup  func hold  shift hold
====  =========================================  ==========  ===========  =========  ==========
0     none (the flow's setup)                          +9.9       +301.9      +12.1       +11.4
1     parasitics                                       -7.5        +17.5       -0.0        -1.0
2     constraints read after the parasitics           -12.3         +0.0       +0.0        +0.0
3     scan enable held low                             +0.0         +0.0       +0.0        +0.0
4     one corner a session                             +0.6         +0.0       +0.0        +0.0
5     sign-off's cell Liberty                          +0.0         +0.0       +0.0        +0.0
6     sign-off's checks                                +0.0         +0.0       +0.0        +0.0
7     OpenROAD's timer                                 +0.9         +0.5       +0.0        +0.0
end   sign-off                                         -8.4       +319.9      +12.1       +10.4
====  =========================================  ==========  ===========  =========  ==========

On the functional setup path the parts split as follows. Step 1 moves the
launch by -8.7 ps, the data path by -7.1 ps and the capture by +8.3 ps, step 2
moves only the launch (-12.3 ps), step 4 the launch (+0.6 ps) and step 7 the
launch (+1.2 ps), the data path (-0.2 ps) and the capture (-0.1 ps). Together
that is the -19.2, -7.3 and +8.2 ps of the first table. The design's worst
functional setup went +9.2, +2.4, -9.9, -9.9, -9.3, -9.3, -9.3 and -8.4 ps
through the steps, and its worst functional hold +10.5, +10.4, +10.4, +12.1
and then +12.1 ps to the end. The shift constraints hold ``scan_en`` high
whatever the flow sets, so step 3 is empty there.

Each input taken alone against the flow's setup gives these worst slacks
(functional setup at SS and hold at FF). The constraint order and the corners
both act through the register that the port budgets count from, so alone
they do not add up to the steps above.

==========================================  ===========  =========
input taken alone                           setup        hold
==========================================  ===========  =========
none (the flow's setup)                     +9.2         +10.5
parasitics                                  +2.4         +10.4
constraints read after the parasitics       -2.7         +10.5
scan enable held low                        +9.2         +12.1
one corner a session                        +2.3         +10.5
sign-off's cell Liberty                     +9.2         +10.5
sign-off's checks                           +9.2         +10.5
==========================================  ===========  =========

Causes
------

**The register that the port budgets count from.** Every stage of the flow
reads its constraints first and its parasitics afterwards. The finish and
repair stages read the SDC, then extract and read the SPEF, and the router's
timer sees no wire until a SPEF is read, so ``at_mean_arrival`` picks the
register nearest the mean of a tree without wires. Once the wires are in, that
register's clock is no longer near the mean. The register that each setup
picked for ``wr_ready``, with its clock at SS under sign-off's inputs (midway
between early and late, from sign-off's ``sta.tsv``):

=============================================  ==================================================================  ========
setup                                          register                                                            clock
=============================================  ==================================================================  ========
the flow's (steps 0 and 1)                     ``u_write_merge.g_column[2].u_station.g_lane[1].g_entry[1]``        455.5 ps
                                               ``.g_part[17].bits_q[0]``
the flow's, one corner                         ``u_line_fanout.g_column[2].data_q[109]``                           460.7 ps
the flow's, constraints after the parasitics   ``u_completion_merge.g_lane[3].entry_q[53]``                        465.4 ps
step 2                                         ``u_line_fanout.u_skid.main_data_q[39]``                            464.9 ps
steps 4 to 6                                   ``u_command_queue.g_lane[5].dispatch_tag_q[5]``                     464.8 ps
sign-off                                       ``u_write_merge.g_column[1].u_station.g_lane[0].g_entry[1]``        464.7 ps
                                               ``.g_part[2].bits_q[1]``
=============================================  ==================================================================  ========

The mean of the 17,985 registers of ``clk`` is 464.7 ps (433.1 to 498.1 ps).
The flow's register comes 9.2 ps early, and its late arrival, from which
every input of ``clk`` launches, 12.3 ps before that of the register picked
on the extracted tree. Every input path therefore reads about 12 ps more
slack in the flow than at sign-off. How far off the pick lands depends on the
layout. With one corner in the session the flow would have picked a register
4.0 ps early, not 9.2 ps, and read 6.9 ps less slack than it did. So this part
will move from run to run, and nothing in the flow bounds it.

**The parasitics.** The router's extraction and sign-off's differ. The flow's
SPEF holds 476.8 pF in all against sign-off's 446.0 pF (12% more on the median
net), and 1.0% less resistance (69.81 against 70.50 MOhm), since sign-off sets
the kit's via resistances before it extracts. With sign-off's parasitics the
clock comes about 8.5 ps later at SS at both ends of the ``wr_ready`` paths,
which cancels, and their data paths take 5 to 7 ps more. On the APB
crossing into the event counters, which is bounded without clock latency, it
is the flow's parasitics that are slow, by 17.5 ps. At FF the clock comes
about 10 ps later at both ends and hold moves by 1.3 ps at most.

**The timers.** With the same inputs the two timers agree within 0.2 ps on
every stage of these paths. The router's timer books the wire of a port's net
on the next stage, not on the port's driver, with the same sum, and its own
run of the SDC procedures picked another register, whose late arrival comes
1.2 ps after that of sign-off's (step 7).

Neither the scan enable, nor the Liberty copies (which only take the
condition off the clock gates' GCLK arcs), nor on-chip variation and the
gated-clock and recovery checks change any endpoint of the tables. Derates,
uncertainty and the lane's views are the same in both setups. With
``scan_en`` free, the flow also times the shift paths into the SI pins in the
functional mode. Its worst functional hold (+10.5 ps at FF) lies on those
pins, which sign-off times in the shift mode only, at +10.4 ps.

All endpoints
-------------

The flow's setup also wrote every endpoint's slack, which we set against
sign-off's ``sta.tsv`` (positive where the flow reads more slack than
sign-off, in ps; functional mode unless noted):

===============================================  ======  ======  ======  =======
endpoints                                        count   median  99%     largest
===============================================  ======  ======  ======  =======
setup at SS, inputs within 50 ps of failing      624     +17.6   +19.8   +20.5
setup at SS, every input                         2,085   +12.7   +24.7   +39.0
setup at SS, register to register                22,128  -7.9    +4.6    +22.0
setup at SS, outputs                             704     -44.4   -7.1    +2.2
hold at FF, within 20 ps of failing              665     +0.6    +2.4    +3.1
hold at FF, within 20 ps of failing (shift)      6,196   +0.5    +1.7    +4.3
===============================================  ======  ======  ======  =======

Near failing, only the setup of the inputs of ``clk`` reads better in the
flow by more than a few ps. The largest gaps lie far from failing: +39.0 ps on ``in_data[273]`` (252.6 ps of slack at sign-off) and
+22.0 ps on a write station fed by lane 7's ``wr_data`` (379.1 ps). Register
paths read worse in the flow wherever they come near failing (all 30 within
100 ps, by 12.4 to 19.7 ps). Outputs read much worse, because they are
captured at the picked register. The router's timer takes its early arrival
with a reconvergence credit, OpenROAD its late one without (``cpl_data[10]``:
+39.6 ps in the flow and +101.1 ps at sign-off, +79.6 ps of it in the capture).

Margin for the repairs
----------------------

The repairs keep a setup margin on every endpoint (``setup_margin``, 10 ps in
run L and 30 ps since run M). Of the gap, only the inputs of ``clk`` need it,
and there it is the pick plus the parasitics.

* As the flow stands, the inputs within 50 ps of failing read at most 20.5 ps
  better in the flow than at sign-off, and 24.7 ps covers 99% of all inputs.
  We take 25 ps as the least setup margin. The present 30 ps leaves 5 ps for
  the pick to land elsewhere in a new layout, so it should stay. Run M,
  repaired with 30 ps, read +35.0 ps at SS in its finish stage
  (``finish.log``) and +29.9 ps at sign-off.
* With the parasitics read before the constraints, as sign-off does, the
  flow's own setup read inputs at most 8.6 ps better than sign-off within
  50 ps of failing (12.9 ps for 99% of all inputs, worst setup -2.7 ps). The
  remainder is the parasitics. A setup margin of 15 ps would then serve. That
  change is made in the finish stage only, whose report then reads as
  sign-off does (below). The repair stages still read the constraints first,
  so the 30 ps margin stays.
* Hold: near failing, the flow reads at most 3.1 ps (functional) and 4.3 ps
  (shift) better than sign-off, so the hold margin of 6 ps stays.

Run N
-----

Run N has the write merge's output queue (commit 8f6e433), so ``wr_ready``
now drives only the queue's pointers, count and valid register, and no
input of ``clk`` is near failing. Its finish stage reads the constraints
after the parasitics. On the same database the flow and sign-off then agree
to about a picosecond at SS in the functional mode:

===================================  ===========  ==========
reading                              setup, SS    hold, FF
===================================  ===========  ==========
flow's finish, constraints first     +48.7 ps     +10.5 ps
flow's finish, parasitics first      +51.0 ps     +10.5 ps
sign-off, whole run N                +52.0 ps     +10.3 ps
===================================  ===========  ==========

What was not checked
--------------------

* TT was not timed, and neither were the earlier stages (clock tree, global
  route), whose repairs work on estimated wires with the same order.
* The flat timing check reads the flow's parasitics before its constraints at
  one corner. The flow's setup with those two changes read +0.1 ps at SS,
  near the check's +1.0 ps. Its flat lanes were not compared.
* How far the pick can land from the mean was measured on run L only. Run M
  was not measured again.
* The sessions' own reports stay outside the repository.
