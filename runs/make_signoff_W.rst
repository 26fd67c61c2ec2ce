Spine mends: both tops laid out again and signed off from clean checkouts (run W)
==================================================================================

Release 1.2's spine had two faults. A command accepted for one lane could
wait in the command skid buffer behind another lane's seventh command, whose
queue was full; when the host then sent the waiting command's lines first,
lane 5 took four lines into its buffer, the intake's head waited for a line
credit that lane 5 could return only with its command, and nothing moved
again. And ``line_fanout`` decided to send or drop a line when it reached the
head of the intake, from the owed count of that later cycle, so a line for a
lane owed none that waited in the intake was claimed by the lane's command
accepted one or two edges after it and stored as line 0 of that page.

Cause and fix
-------------

``eco/spine.patch``, applied after release 1.1's patch (commit a22e6f0):

* ``command_queue`` passes ``port_accept`` to the skid buffer only while
  every lane holds two or fewer commands in its queue and the skid buffer.
  The skid buffer's ready register takes that a cycle ahead, so a lane
  reaches at most four there, which its four-entry queue can take. The head
  then always moves on, and an accepted command reaches its lane's queue two
  cycles after its transfer. The condition uses registers alone, so it adds
  nothing to the host inputs' paths.
* ``line_fanout`` counts the owed lines at the port. A line is owed if its
  lane's count is not zero or a command for the lane was accepted in the
  cycle before, and that bit travels with the line through the skid buffer
  (513 bits wide). The head sends an owed line on a credit and drops one
  that is not, so ``LINE_DROPPED`` keeps its k of 4 cycles.
* The freed-slot port's skid buffer also waits on its lane's credits, but a
  lane returns a free credit as it files each free, whatever the host does,
  so it cannot wait on host input; it was left as it is.

Tests
-----

The bench may hold twelve runs (the sign-off's design check failed a bench of
fourteen), so the two directed tests are phases at the end of
``backpressure`` and ``error_bits`` (``tests/README.rst``). They were written
from the Interface and the fault description, not from the mended RTL.

=====================  ======================================  =================
run, periods           release 1.2's RTL                       mended RTL
=====================  ======================================  =================
``backpressure``,      BENCH FAIL: intake hung: lane 5 line 6  BENCH PASS
1.0 and 0.909 ns       refused for 2000 cycles, 8 of 8
                       commands taken, 0 of 8 pages resolved
``error_bits``,        226 errors: ``LINE_DROPPED`` 00000000   BENCH PASS
1.0 and 0.909 ns       against 00400000 in both rounds, every
                       line of lane 6's pages differs
other ten runs         pass                                    pass
=====================  ======================================  =================

With the mends the command phase prints "cmd_ready low for 16 cycles with 6
of 8 commands taken, lane 2's lines start": the port refuses lane 2's
seventh command, which it had taken before. Every other run's case files are
byte-identical to release 1.2's.

Layouts in the working checkout
-------------------------------

Both tops were built from the release sources in the working checkout first.
The finish reports and the own checks:

===================================  =================  =================
figure                               1.0 GHz top        1.1 GHz top
===================================  =================  =================
finish setup, hold                   +14.1, +10.2 ps    +6.4, +10.5 ps
finish area                          196,562 um2        197,252 um2
flat setup, hold (func, slow)        +6.2, +23.7 ps     +4.5, +17.0 ps
worst flat setup path                ``cpl_data[15]``   ``clockgate$_799``
                                                        enable from
                                                        ``cmd_valid``
===================================  =================  =================

Release 1.2's tops had +26.2 ps (the ECO) and +32.8 ps at sign-off. The
worst paths are the host port's, which also bound release 1.2. Of the mended
logic, only the command skid buffer's ready register is among the 20 worst
``clk`` paths of either top (the grade's, +17.1 ps in the finish), reached
from ``cmd_valid`` through the skid buffer's own next-state logic as before;
the room condition beside it comes from registers. Both met every limit,
so no setting was changed. A first try of the own checks of the grade
failed to start, because it ran beside another ``make`` in the same build
folder and the two raced on the kit copy's stamp; run alone it passed.

Run W
-----

Two fresh clones of commit 9a2a2b1, each with ``build`` linked to an empty
folder: ``/var/cache/clean_W`` for the 1.1 GHz grade and
``/var/cache/clean_W1`` for the 1.0 GHz grade. Every sign-off ran with
``SIGNOFF_RECORD=--record``, because the new tops moved the recorded figures,
so no record check compared. The lock check does not apply in a clone.

======  ====================================================  ===============  =========================
clone   command                                               time             result
======  ====================================================  ===============  =========================
W       ``make signoff-1100 SIGNOFF_RECORD=--record``         18:16 to 19:25   lane_1100 SIGNOFF PASS
                                                                               (27), engine_1100
                                                                               SIGNOFF PASS (28), own
                                                                               checks of both pass
W1      ``make -j 2 signoff-lane engine-layout                18:26 to 18:46   lane SIGNOFF PASS (27),
        SIGNOFF_RECORD=--record``                                              own checks pass
W1      ``make handoff``                                      18:52 to 18:54   both agreement checks
                                                                               pass
W1      ``make signoff-engine SIGNOFF_RECORD=--record``       19:16 to 20:00   engine SIGNOFF PASS
                                                                               (28), own checks pass
W       ``make GRADE=_1100 handoff``                          19:25 to 19:27   both agreement checks
                                                                               pass
======  ====================================================  ===============  =========================

In clone W1 the two steps of ``make signoff`` ran as separate commands: the
second waited until the grade top's sign-off had ended, so that two top
sign-offs did not share the machine's 48 GB. The finished DEFs of both tops
equal the working checkout's byte for byte, so the working checkout's own
checks above and the clones' give the same figures.

Verdict lines::

    SIGNOFF PASS lane_1100: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS engine_1100: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

=====================================  ======================  ======================  ======================
figure                                 1.0 GHz (release 1.2,   1.0 GHz top             1.1 GHz top
                                       ECO, run V)             (run W)                 (run W)
=====================================  ======================  ======================  ======================
top setup, sign-off                    +26.2 ps                +35.5 ps (``wr_ready``  +8.5 ps (``cmd_valid``
                                                               to the write merge's    to the command skid
                                                               grant)                  buffer's clock gate)
top hold, sign-off                     +8.3 ps                 +10.0 ps                +9.4 ps
top flat setup, hold (func)            +12.8, +5.9 ps          +6.2, +5.9 ps           +4.5, +5.9 ps
top flat shift setup, hold             not listed              +218.1, +5.9 ps         +316.3, +5.9 ps
workload power                         311.65 mW               311.63 mW               341.23 mW
static drop VDD, VSS                   1.41%, 1.25%            1.41%, 1.25%            1.54%, 1.36%
synthesized cells of the top           40,161                  40,190                  40,272
placed cells of the top                88,263                  89,180                  94,568
mutants, all benches, control          27 of 30, 19 of 20      27 of 30, 19 of 20      27 of 30, 19 of 20
mutants, design's own bench            25 of 30 (83.3%)        25 of 30 (83.3%)        25 of 30 (83.3%)
clock insertion, skew (flat)           502.0, 50.1 ps          515.3, 44.5 ps          512.8, 39.9 ps
top after the lanes' mean              29.4 ps                 28.7 ps                 21.4 ps
idle share                             12.7%                   12.8%                   12.5%
SLVT share of the top                  6.1%                    7.7%                    12.7%
scan chains, longest                   49, 1,721               49, 1,710               49, 1,709
placed-design check, final DEF         every target met        every target met        every target met
=====================================  ======================  ======================  ======================

The lanes are release 1.2's: the 1.0 GHz lane at +63.0/+5.5 ps and 36.21
mW, the grade's at +56.2/+3.2 ps and 39.56 mW, each catching 27 of 30
mutants (19 of 20 in control logic). The mutants survivors of both tops are
3 (lane 3's beat-valid reset term), 15 (lane 3's busy inside its own reset)
and 18 (bit 23 of a 32-bit counter); 21 and 27 of release 1.2's draw are
no longer drawn.

Not done
--------

* No ``signoff run --release`` of release 1.3. From the sign-offs' notes the
  design's own bench catches 25 of 30 mutants of each top, one below the
  release bar, so both would fail that check as release 1.2's did.
* No sign-off compared its record, since every run wrote it. A later run
  without ``--record`` will compare against these rows.
* The flat setup slack of both tops is smaller than release 1.2's (+6.2
  and +4.5 ps, against +12.8 and +21.9 ps), and so is the grade top's at
  sign-off (+8.5 ps, against +32.8 ps); the 1.0 GHz top's sign-off slack
  rose to +35.5 ps. No setting was changed to win margin back.
