Engine: static drop at the lanes' middles
=========================================

Run L's whole sign-off (``engine_signoff_L.rst``) failed the static drop on
VDD, 2.23% against the top's share of 2%, and passed VSS by a hair::

    fail drop/VDD: 2.2303 % (at most 2), 15.6 mV at u_lane6 (503.91, 66.603)
    VDD  Worstcase IR drop: 1.56e-02 V   Percentage drop  : 2.23 %
    VSS  Worstcase IR drop: 1.38e-02 V   Percentage drop  : 1.97 %

Diagnosis
---------

We read the run's ``ir/VDD.voltage.csv``, ``VSS.voltage.csv`` and
``VDD.current.csv``. Every lane draws the same 37.96 mW in the workload,
and each lane's worst point lies on its vertical middle line, so the drop
cannot come from the bump plan: the bumps repeat every 200 um and the lanes
every 201.6 um, and every lane column has 154 VDD feed points over it. The
current file shows where the lane's current enters. The analysis feeds each
of a lane's 22 M6 pin straps per rail with an equal share, about 2.4 mA, at
the strap's middle (x = 503.91 um for lane 6), and from there the current
runs along the 0.288 um M6 strap to the nearest M7 strap of its rail::

    M6,499.1220,69.3030,M6,503.9100,69.3030,1.341e-03
    M6,503.9100,69.3030,M6,509.9220,69.3030,1.022e-03

With M7 straps every 10.8 um for each rail, the distance from a lane's
middle to its nearest strap differed by column, and the drop follows that
distance exactly:

======  ========  =====================  =======  =====================  =======
column  middle    nearest VDD M7 strap   VDD mV   nearest VSS M7 strap   VSS mV
======  ========  =====================  =======  =====================  =======
0       100.71    1.19 um                11.6     4.2 um                 13.8
1       302.31    2.41 um                13.6     3.0 um                 12.7
2       503.91    4.79 um                15.6     0.6 um                 9.1
3       705.51    1.19 um                11.3     4.2 um                 13.7
======  ========  =====================  =======  =====================  =======

Each figure is the worse of a column's two lanes (upper and lower row). With
M6 at 0.38 ohm a square, 4.79 um of strap is 6.3 ohm, which at 1.34 mA gives
8.5 mV of lane 6's 15.6 mV. The rest, about 8 mV (1.2%), is the bumps, M9,
M8 and M7 down to the vias, and is alike for every lane. The south pins'
wires over lanes 5 and 6 on M7 do not enter into it: lane 2, in the upper
row with no such wires, read 15.4 mV.

Note that the feed at a strap's middle is the analysis's model of a hard
macro. In the lane itself the current is drawn all along each strap, so the
real drop of the strap is smaller than this model gives. Sign-off judges the
model, so the grid is built for it.

Fix
---

Each rail's M7 straps now come every 11.2 um, one eighteenth of the lane
column pitch, as a VDD and VSS pair 1.2 um apart centred on every lane's
middle (``flow/engine/pdn.tcl``). The M7 share of power falls from 10.1% to
9.7% of the tracks (0.544 um straps, two every 11.2 um against two every
10.8 um), so the south wires keep their room. The bumps, M8 and M9 are
unchanged.

Results
-------

Run N's whole sign-off (``engine_signoff_N.rst``) passes the drop on both
rails::

    PASS  ir           2 of 2 items passed, 2958 s
    VDD  Worstcase IR drop: 1.03e-02 V   Percentage drop  : 1.47 %
    VSS  Worstcase IR drop: 9.14e-03 V   Percentage drop  : 1.31 %

Each lane's worst point, in mV, before and after:

======  ============  ============  ============  ============
lane    VDD, run L    VDD, run N    VSS, run L    VSS, run N
======  ============  ============  ============  ============
0       11.5          10.2          13.8          9.0
1       13.4          10.2          12.7          9.1
2       15.4          10.0          9.1           9.1
3       11.2          10.0          13.7          9.0
4       11.6          10.3          13.7          8.9
5       13.6          10.3          12.7          9.1
6       15.6          10.1          9.1           9.1
7       11.3          10.1          13.6          8.9
======  ============  ============  ============  ============

The lanes now read alike, within 0.3 mV on each rail, and what remains is
the grid above the lanes' pins. The drop of 1.47% leaves 0.53 points of the
top's 2.0% share.
