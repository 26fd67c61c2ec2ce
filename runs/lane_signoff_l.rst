Lane: sign-off on the frozen RTL (run l)
========================================

Run l is the lane rebuilt from the frozen RTL (commit 8c45f0a) with the flow
of commit 40cbe27, from synthesis to GDS in a separate checkout, and then
``signoff run signoff/lane.toml -j 4`` whole. The gate-level simulation,
which failed in run k on an assertion of the top that fired before reset,
now passes in all 18 runs, and the mutants pass with the drain sequencer back
in the draw. The only failure is the record check, because the layout moved
from the recorded figures of run k::

    SIGNOFF FAIL lane (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
    fail setup_slack_ns: 0.031809, recorded as 0.053996 (within 0.02)
    fail wire_length_um: 2.8888e+05, recorded as 2.8179e+05 (within 5.64e+03)

The synthesized netlist has the cells and registers of run k (25,464 cells,
7,971 registers), so the move comes from the flow's changes between the two
runs (an input buffer at every lane pin), not from the RTL. A whole run with
``--record`` on this layout was started to renew the figures.

======================  ===========  ===========
figure                  run k        run l
======================  ===========  ===========
setup slack, SS         54.0 ps      31.8 ps
hold slack, FF          4.9 ps       5.9 ps
hold slack, SS          21.4 ps      21.9 ps
clock latency (mean)    239.9 ps     234.6 ps
clock skew              27.8 ps      35.0 ps
port skew               15.4 ps      24.1 ps
utilization             50.5%        50.5%
placed cells            32,867       32,826
signal wire             282 mm       289 mm
static drop             0.22%        0.22%
power, workload         38.0 mW      38.0 mW
mutants (all, control)  86.7%, 90%   86.7%, 95%
gatesim                 0 of 18      18 of 18
======================  ===========  ===========
