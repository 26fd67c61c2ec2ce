Engine: sign-off of run g
=========================

``signoff run signoff/engine.toml -j 4`` was run on run g of
``engine_full_pass.rst``: the synthesized netlist of the top (58,385 cells,
lanes as black boxes), its final DEF and the GDS merged with lane run k's.
The lane was taken by its Liberty views, LEF and GDS, and its own sign-off
report.

The run did not finish. Its drc check holds the GDS to the kit's rules in a
fifth of the die's 10 um windows, which on this die is 607 windows. After
80 minutes it had checked 187 of them, a rate that needed more than four
hours, so the run was stopped after 2 h 10 min. The checks that had not
reported by then were run with ``--only`` on the same layout
(``build/engine/signoff_rest``), and structure, equiv and rtl again after
the configuration was corrected (``build/engine/signoff_fix``). There is
therefore no verdict of a whole run.

Results
-------

====================  =================  ============================================
check                 result             run
====================  =================  ============================================
lock                  pass               whole
size                  fail (open)        whole, then --only
structure             fail, then pass    whole, then --only after the fix
design                pass               whole
bench                 pass               whole
coverage              pass               whole
equiv                 fail, then pass    whole, then --only after the fix
gatesim               fail               whole
placement             pass               whole
grid                  pass               whole
rtl                   fail, then pass    whole, then --only after the fix
macros                pass               whole
mutants               open               whole
lvs                   pass               whole
crossings             pass               whole
parasitics            pass               whole
electrical            pass               whole
slack                 pass               whole
corners               pass               whole
drc                   unfinished         whole (187 of 607 windows)
====================  =================  ============================================

Size::

    fail cells: 58301 cells (at most 36000), buffers and ties aside; 24000 planned

The top's RTL has 18,423 registers and an inverter behind most of them,
since ASAP7's scan flop has only an inverted output. The row in
``signoff/pending`` explains it; the planned size is restated in the
Specification.

Structure, equiv and rtl failed on the configuration, not the layout::

    fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1], apb_pwdata[31]
    fail macros: 48 of 4768 macro inputs differ from the synthesised netlist: u_lane7/scan_in[0], ...

The Interface ignores ``apb_paddr[1:0]``, and no register has a bit 31, so
the three inputs are now listed. The lanes' ``scan_in`` pins are driven by
the scan ports in the synthesized netlist and by the stitched chains in the
final one; with ``scan_en`` low a lane reads them only at the scan input of
each chain's first flop, so they are now held with ``scan_en``. The three
checks then passed::

    PASS  structure    7 of 7 items passed, 167 s
    PASS  equiv        6 of 6 items passed, 231 s
    PASS  rtl          6 of 6 items passed, 255 s

Gate simulation failed in all 18 runs, only from the all-ones start::

    fail synth/test=workload: fails from ones: %Error: slot_allocator.sv:88: Assertion failed in engine_tb.dut.u_u_lane0.u_slot_allocator

At the top the lane runs as its RTL, and its ``rst_n`` comes from the top's
reset synchronizer, which starts deasserted from all ones. The check at
``rtl/lane/slot_allocator.sv`` line 88 waits on ``rst_n`` alone; the RTL
freeze gave the other checks a wait for a first reset, but not this one. This
is an RTL change, and stands in ``signoff/pending``.

Timing by the lane's views passed at every corner and in both modes (36 of
36 slack items), and so did the electrical limits and the port buffers. The
worst setup slack in the functional mode is at the slow corner, on the write
stream's port registers.

DRC
---

The deck runs on each window's shapes together with every shape that touches
a margin of 0.6 um around it, and only markers that touch the window itself
count. In the 187 windows that were checked, the markers that touch their
window all belong to rules that stock blocks break too (the cells' own
abutment, the supply vias and the wire rules that the technology LEF does not
give the router), for example::

    V7.M8.AUX.2 60481   V5.M6.AUX.2 45212   V4.M5.AUX.2 24866
    LIG.S.4-5   11539   M4.S.5       6268   V0.S.1        543

The raw report files also hold markers of other rules (GCUT.AUX.1, M4.W.5,
V1.M2.EN.2, M5.W.5, M2.A.1, M3.A.1, M3.W.1, M6.W.5, M2.S.2, M2.S.6). All of
them lie in the margin, outside their window, where the margin cuts a cell's
gate or a wire short: a gate cut at x = 509.112 um in window 51, for
example, whose gate at 509.129 um lies just past the margin's edge, while the
merged GDS holds both. They are not counted. A whole run is still needed for
the verdict on the other 420 windows.

What failed or went unchecked
-----------------------------

* drc did not finish, and the whole run has no verdict.
* gatesim fails on an RTL check, as above; the check now waits for a first
  reset like the others (commit 5571f79).
* The lane's RTL changed at RTL freeze, while this run went on, in its drain
  sequencer, so lane run k, whose views and GDS the top used, no longer
  matches the RTL. The top's RTL changed only in checks that synthesis
  removes.
* The top's own checks (``make engine-own-checks``) on run g: flat timing
  +23.0 ps setup and +21.6 ps hold at the slow corner, +177.6 and +5.0 ps at
  the fast one; clock insertion 243 to 249 ps at the lane pins, 512.4 ps
  through the hierarchy, 49.7 ps of skew; scan shift through all 49 chains;
  SLVT 4.2%; no withdrawn memory shape. Idle power is 24.1% of full load
  against 15% (27.7 against 114.6 mW of standard cells), which stands in
  ``signoff/pending``.
