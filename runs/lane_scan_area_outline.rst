Lane: outline from the scan netlist, six chains
===============================================

Run d placed the lane RTL at a dictionary depth of 8 (7,971 flops, 25,483
cells after synthesis). Timing and the equivalence check passed, but the
placement check failed on utilization::

    check_placed: FAIL utilization 52.1% is over the 52% that routing grows into
    check_placed: core 184.896 x 115.560 um, utilization 52.1%, 9 macros, 4 pin channels, scan chains 1993, 1993, 1993, 1992

The floorplan had sized the core from the area of the synthesized netlist,
whose flops are DFFHQNx1. The scan swap after the floorplan turns each of
them into an SDFHx1, which is 1.35 um wide against 1.08 um, so 7,971 flops
grew by 581 um2 before placement had added a single buffer. That used up most
of the 15% growth allowance, which the plan meant for repair and hold
buffers. The plan's figure for the synthesized area already counts scan
flops, so the floorplan now counts each flop at the size of its scan twin.

==========================  =============  ============
figure                      run d          run f
==========================  =============  ============
area counted for the core   4,299 um2      4,882 um2
core                        184.9 x 115.6  191.8 x 119.9
placed utilization          52.1%          48.4%
placed cells                28,396         28,502
worst setup slack (slow)    49.0 ps        25.0 ps
hold before repair          -11.5 ps       -11.6 ps
scan chains                 4 x 1,993      6 x 1,329
==========================  =============  ============

Between the two runs the Interface gave the lane six chains, so the chains
now hold about 1,330 flops each. Run f passed all of ``make ci-lane``: the
placement, the equivalence check, the early sign-off (lock, sdc,
constrained, exceptions and taps in both modes) and every floorplan and scan
target::

    check_placed: core 191.808 x 119.880 um, utilization 48.4%, 9 macros, 4 pin channels, scan chains 1329, 1329, 1329, 1329, 1329, 1326
    check_placed: every target met

The worst paths at placement are still in the word coder: the base-plus-delta
test (``b_beat[1]`` to ``c_delta_ok``, 25.0 ps), the full-match search
(``u_line_buffer.beat_data[21]`` to ``b_hit_full[0][0]``, 58.0 ps) and the
line size sum (``c_push[0]`` to ``line_size[0]``, 61.1 ps).

Run e, between the two, placed the same netlist with the new outline but its
equivalence check ended INCONCLUSIVE on the root clock gate. The offset table
RTL had been changed while the run was going, after synthesis and before the
reference was written, so the netlist and the reference came from different
RTL. Run f, on unchanged RTL, was proved EQUIVALENT.

Run d went on through the clock tree, routing and finish: 262 to 279 ps of
latency and 17 ps of skew, no router violation, 24.0 ps of setup slack and
3.8 ps of hold slack after extraction, at 56% utilization. The hold buffers
on the scan paths (about 7,000) are what carries the routed lane from the
placed figure to 56%.

Run f went the same way through ``make lane-finish lane-gds lane-abstract``:

==========================  ==================================
figure                      run f
==========================  ==================================
clock latency and skew      259 to 277 ps, 18 ps
hold buffers                6,356 after the tree, 2,076 at
                            global routing
router violations           0
setup slack (extracted)     22.4 ps
hold slack (extracted)      4.2 ps
routed cells                37,769
routed utilization          53%
==========================  ==================================

The routed lane misses the 52% target by a point, and the hold slack is
under the 6 ps that we keep for flat timing. Both come from hold repair on
the scan paths, where a chain's neighbours sit on different clock leaves.
Stitching the chains in the order of the clock tree's leaves, which only
exist after the tree, is the next thing to try. The abstract (LEF and one
Liberty view a corner) was written from this placement; its clock arcs are
ideal, so they leave out the 259 to 277 ps of the lane's tree.
