Lane: first synthesis and placement
===================================

The lane RTL was synthesized and placed three times while its units were
still being written (runs a, b and c below, told apart by their flop count).
Each run went through ``make ci-lane``: synthesis at the slow corner, the
floorplan with the power grid and scan flops, placement with the chains
stitched, then the equivalence check, the early sign-off and the floorplan
and scan check.

Counts
------

=====  ============  ============  ===========  ============  ===========  ===========
run    flops         cells after   area after   cells after   area after   placed
                     synthesis     synthesis    placement     placement    utilization
=====  ============  ============  ===========  ============  ===========  ===========
a      8,806         28,497        10,671 um2   32,054        11,746 um2   51.1%
b      9,001         29,708        10,805 um2   32,817        11,879 um2   51.7%
c      8,443         28,510        10,597 um2   31,581        11,631 um2   50.6%
=====  ============  ============  ===========  ============  ===========  ===========

Areas include the nine memories (5,969 um2), and the placed area includes the
2,249 taps. Placed cells leave out taps and memories. The standard cells came
to 4,749 to 4,957 um2 after synthesis, against the 3,600 um2 that the plan
assumed, so the sizing formula gives a core of 191.8 x 119.9 um (444 rows)
instead of about 178 x 111 um. Placement added about 3,000 cells, mostly
repair buffers and inverters, which is close to the plan's 4,500 before the
hold buffers of the clock tree stage. SLVT was 933 of 28,510 cells (3%) after
synthesis in run c.

Timing at placement
-------------------

Every run met setup at the slow corner with ideal clocks, 5% derates and
30 ps of uncertainty, well inside the -50 ps target::

    run c   wns max 0.0   tns max 0.0   worst slack min -10.9

===============================================  =====================  =======
worst paths, run c                               logic                  slack
===============================================  =====================  =======
``u_word_coder.b_word[0][1]`` to ``c_delta_ok``   base-plus-delta test   25.6 ps
``u_word_coder.c_push[2]`` to ``line_size[0]``    line size sum          60.1 ps
``u_word_coder.c_shift_by[2]`` to                 dictionary loop        74.0 ps
``b_hit_full[3][0]``
``u_bit_packer.merge_position[0]`` to             running offset         94.8 ps
``accumulator[196]``
===============================================  =====================  =======

The base-plus-delta test of the word coder is the longest path in all three
runs (38.5 ps of slack in run b, 47.9 ps in run a), and it runs through a
chain of AND5 cells after an adder. It is the first place to look if the RTL
grows. Hold at placement is still unrepaired (about -10 ps on scan paths),
which the clock tree stage takes on.

Checks
------

The equivalence check proved run a's placed netlist equal to the RTL with
``scan_en`` held at 0 and the scan outputs removed (EQUIVALENT, nine
memories compared at their pins). The early sign-off passed lock, sdc,
constrained, exceptions and taps in both modes on runs a and b.

The floorplan and scan check failed on the chain length in every run::

    check_placed: FAIL chain 0 holds 2271 flops, over 2000
    check_placed: core 191.808 x 119.880 um, utilization 51.8%, 9 macros, 4 pin channels, scan chains 2271, 2271, 2271, 2270

The plan counted about 5,400 flops a lane, which four chains of about 1,350
carry. The RTL has 8,443 to 9,083, so four chains need 2,111 to 2,271 each.
The line buffer (about 2,700 flops), word coder (1,500), drain sequencer
(1,400), offset table (1,300) and bit packer (1,300) hold most of them.
Either the lane sheds about 450 flops or it gets a fifth chain, which changes
``scan_in`` and ``scan_out`` in the Interface and the top's chain plan. The
Interface has since given the lane six chains, and the outline record that
follows this one shows ``make ci-lane`` passing with them.

Not run here: the clock tree, routing and the full sign-off. The runs rest on
RTL that was not yet committed, so their counts will move.
