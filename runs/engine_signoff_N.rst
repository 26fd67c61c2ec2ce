Engine: whole sign-off of run N
===============================

Run N is the top built by make at commit 789d2f3: the write merge with its
two-entry output queue (commit 8f6e433), the M7 strap pairs over the lanes'
middles, decap cells first in the fill, and the new ECO round for slew. The
lane is lane run m, whose whole sign-off was run again under the new locked
limits with the die-area goal (SIGNOFF PASS, 29 passed). The top's whole
sign-off ran from a clone of that commit with the built databases linked
in, as ``signoff run signoff/engine.toml -j 12 --record``. It took 1 hour
38 minutes (run L: about three and a half hours) and at most 17.8 GB::

    FAIL  electrical   12 of 13 items passed, 988 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: wr_data[322]
    PASS  slack        36 of 36 items passed, 997 s
    PASS  ir           2 of 2 items passed, 2958 s
    PASS  drc          3 of 3 items passed, 5885 s
    SIGNOFF FAIL engine (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check was not applicable because the clone stands outside the
project's home; the lock was compared in the project itself (2 of 2 items
passed).

Results
-------

============  ======  ========================================================
check         result  figure or note
============  ======  ========================================================
size          pass    39,887 synthesized cells against 123,000 (1.5 x 82,000)
design        pass    14 items, the extra bench included
bench         pass    13 items; intake 1,000 lines/kcycle, line-to-drain 291
coverage      pass    lines 99.3%, branches 98.4%
mutants       pass    86.7% and 85.0% with the extra bench; 80.0% and 85.0%
                      with the design's bench alone
gatesim       pass    18 of 18
equiv, rtl    pass
crossings     pass    527 crossings
placement     pass    88,083 placed cells, die 806.058 x 360.720 um
grid, macros  pass
routing       pass    2,604 mm of signal wire, no router violation
power         pass    325.6 mW for the workload, 303.7 mW of it in the lanes
ir            pass    VDD 1.47% (10.3 mV), VSS 1.31% (9.1 mV)
drc           pass    600 windows, no marker outside the stock classes
lvs           pass
slack         pass    setup +52.0 ps (func, SS), hold +10.3 ps (shift, FF)
clocks        pass    latency 450.4 ps, skew 57.2 ps, port skew 30.7 ps
electrical    fail    wr_data[322] meets an AO22 with no buffer
sdc           pass
constrained   pass
exceptions    pass
levels        pass
goals         pass
============  ======  ========================================================

The setup miss of run L is gone. The worst setup path at SS in the
functional mode now has +52.0 ps, against +51.0 ps in the flow's finish
report once that stage reads its constraints after the parasitics
(``engine_timing_correlation.rst``). The worst slew is 0.282 ns against 0.32
ns. The drop is in ``engine_ir_drop.rst`` and the run time in
``engine_signoff_time.rst``.

The failed item
---------------

The output queue's data reach ``wr_data`` through a multiplexer on the read
pointer, and setup repair on the routed layout rebuilt the port buffer of
``wr_data[322]`` into the AO22 of that multiplexer, so the port met logic
directly. The ECO round now gives every port whose net meets logic (any cell
but a buffer, an inverter, a register or a clock gate) a buffer again after
its repairs (commit c7c5758). On run N's repaired database it buffered that
one port, routed with no violation and left the finish report's slack as it
was. The next layout, run O, is run N with that buffer, and ``make signoff``
builds it from a clean checkout.

Own checks of run N
-------------------

=====================================  ================  ===================
check                                  limit             run N
=====================================  ================  ===================
flat setup, func, slow                 0 ps or more      +46.4 ps
flat hold, func, fast                  0 ps or more      +5.9 ps
flat setup, shift, slow                0 ps or more      +363.2 ps
flat hold, shift, fast                 0 ps or more      +5.9 ps
clock insertion through the levels     595 ps            502.0 ps
clock skew through the levels          100 ps            51.1 ps
``clk`` at the lanes' clock pins       270 ps            250.3 ps
top registers after the lanes' mean    within 40 ps      30.4 ps
idle standard-cell power               15%               12.6%
SLVT share                             25%               6.1%
scan shift                             every chain       49 chains, 1,708
                                                         flops in the longest
four-state reset run                   no unknown        pass
withdrawn macro                        in no netlist     none
=====================================  ================  ===================
