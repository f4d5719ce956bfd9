..
   ----------------------------------------------------------------------
   023_bubble_mend.rst
   Releases 2.2, 3.1 and 4.1: the register bubble mended
   ----------------------------------------------------------------------

=====================================================
Run 023: releases 2.2, 3.1 and 4.1
=====================================================

A register bubble of releases 1.0 to 4.0 held the input skid for two
cycles from the cycle after its request, whatever the skid held. With both
lanes full of one-beat frames, a one-beat frame that waited one cycle in
the skid for its end spacing when the request came then left 14 cycles
after its first beat was accepted, one over the limit of 13, and a bubble
whose first held cycle was the idle cycle after a one-beat frame freed no
slot in one phase. Release 4.0's views also bound the release of
``core_rst_n`` at 1 ns against ``mgmt_clk``, where its constraints give
833 ps.

1 Mend
======

In the patched input slices (``eco/bubble/rtl.patch`` for release 2.1's,
``eco/bubble/speed_rtl.patch`` for release 4.0's) a request waits until the
skid is empty at a frame boundary, refuses the next frame's first beat
through ``sch*_tready``, and adds two unstalled cycles to that frame's
start and end spacing. No beat of a started frame is held; a one-beat frame
behind a bubble may wait one cycle, as its end spacing allows without one.
Each lane gains five flip-flops and loses the two of the old bubble count.
The views now read both reset bounds from the release's functional
constraints (``scripts/write_timing_views.tcl``, commit ``ffa4059``).

Releases 2.2 (release 2.1 with the mend, laid out anew by release 2.0's
flow), 3.1 (release 2.2's copy at ``MAC_WAYS`` = 4, by release 3.0's flow)
and 4.1 (release 4.0 with the mend, by release 4.0's flow) carry it.
``scripts/bubble.mk`` builds them; ``make signoff`` and ``make ci`` now
serve these three.

2 Bench phase
=============

``eco/bubble/tb.patch`` and ``eco/bubble/speed_tb.patch`` add a check-only
phase to the ``stall_reserve`` run: both lanes full of one-beat frames,
``mac*_tready`` high, a MAC table write or a counter read of either lane
raised at 36 offsets across the 32-cycle wait, a two-beat frame and a
one-beat frame (pair rounds) or seven more two-beat frames (train rounds)
on the bubble's lane, in transparent, strip and insert modes, at both
lookup phases; 936 accesses. Every frame must leave within 13 cycles, pass
and match the model.

================================  =========================  ================================
Copy                              Bubble phase               Worst frame latency
================================  =========================  ================================
release 2.1's RTL                 ``BENCH FAIL``             14 (transparent pair, table
                                                             write, offset 33, phase 1)
release 4.0's RTL, 0.833 ns       ``BENCH FAIL``             14, the same case
release 2.2's RTL                 ``BENCH PASS``             12
release 4.1's RTL, 0.833 ns       ``BENCH PASS``             12
================================  =========================  ================================

The insert rounds did not exceed 13 on the unmended RTL, so the
reservation case of the fault is run but not shown failing. Case
``eco/bubble/release_2_1.case`` keeps the first row as a failing case
(``make rel22-bench-fail-cases``).

3 Review
========

A review of the change, worked cycle by cycle and in proofs by a reviewer
who had only the requirements, the specification and the RTL patches,
found six faults (design review rows B4 to B9): an assertion in
``$rose``, which the formal reader rejects; the tail proof's case, whose
context named the old counter; three statements of the documents (an
accepted one-beat frame can wait one cycle, a bubble after a reserving
beat costs one input cycle, a request is not withdrawn when its access
completes in a free slot); and an unmeasurable "about 8 cycles". Each was
mended. The reviewer's proofs of latency, slot freeing and liveness ran on
the reviewer's own model and are not part of the repository.

4 Layouts and goals
===================

Each release was synthesized by the released script and laid out by its
predecessor's stage settings, in folders of its own, at the thread counts
of the release build. The figures below are the sign-off's (partial runs
of the final layouts, which the whole sign-offs of section 5 repeated).

=========  ==========  ===========  ============  ===========  =========  ==========
Release    Synthesis   Placed       Goal          Setup (SS)   Hold (FF)  Power
           cells       cells, no                                          
                       spares
=========  ==========  ===========  ============  ===========  =========  ==========
2.2        39,220      49,240       <= 50,000     +98.2 ps     +6.5 ps    99.48 mW
3.1        38,805      49,155       <= 49,517     +50.1 ps     +7.3 ps    86.19 mW
4.1 first  41,417      53,952       <= 52,129     +95.5 ps     +5.7 ps    104.96 mW
4.1        41,549      51,407       <= 52,261     +69.8 ps     +2.2 ps    105.20 mW
=========  ==========  ===========  ============  ===========  =========  ==========

Release 2.2 takes release 2.0's goals; releases 3.1 and 4.1 take goals
derived from their own netlists by the rules of releases 3.0 and 4.0
(specification, section 12.8). Release 3.1 meets its setup goal of +50 ps
by 0.1 ps: its worst path is ``mac1_tready`` into lane 1's output skid
through two hold buffers, +45.6 ps by the flow.

Release 4.1's first layout missed its cell goal by 1,823 cells. Its
placement was better than release 4.0's (WNS -103.0 against -123.3 ps),
but after the clock tree the worst setup path came out at +30.1 ps against
4.0's +70.6 ps, and the repair on the global routes then inserted 1,731
buffers and resized 8,008 cells where release 4.0's had inserted 486. Its
steps worked on ``u_lane1.u_rx_slice.ready`` and ``bubble_bound``: the
refusal of the first patch took the pop and the next cycle's count, so it
added levels behind the pop to the ready path, which at 833 ps was
already the speed grade's deepest. The patch now takes the refusal from
registers alone, since a bound bubble's skid holds only the frame that it
waits for; ``make rel41-rx-proof`` proves the new slice equal to release
2.2's at its outputs (abc pdr, 125 s). The second layout placed at
-68.6 ps, kept +68.8 ps after the tree, and ended at 51,407 cells. The
layouts of releases 2.2 and 3.1 did not change, since the assertion change
of section 3 left their netlists byte for byte the same.

=========  ============================  ============================
Release    Worst path at placement       Standard cells after the
                                         tree, routes, ECO
=========  ============================  ============================
4.0        -123.3 ps (stall tree)        49,534, 52,360, 52,360
4.1 first  -103.0 ps                     50,288, 54,245, 54,491
4.1        -68.6 ps (lane 0 counter      49,947, 51,946, 51,946
           add)
=========  ============================  ============================


5 Sign-offs
===========

The whole sign-off command ran with ``--release`` on each release, one
after the other, in the working checkout, from 20:18 to 21:52. Its inputs
(copies, netlists, layouts, constraints, configurations and record rows)
are those of commit ``4712c36``; the documents and the own checks' targets
changed while the runs went on. The record rows had been written before
from partial runs on the same layouts (section 4), and the record check
passed on each.

=======  ========================  =======  ======  ===================================
Release  Configuration             Verdict  Checks  Run time (wall clock)
=======  ========================  =======  ======  ===================================
2.2      balloch_txas_rel22        PASS     30      33 min (20:18 to 20:51)
3.1      balloch_txas_rel31        PASS     30      27 min (20:52 to 21:19)
4.1      balloch_txas_rel41        PASS     30      33 min (21:19 to 21:52)
=======  ========================  =======  ======  ===================================

Lines of the reports::

    SIGNOFF PASS balloch_txas_rel22: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS balloch_txas_rel31: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS balloch_txas_rel41: 30 passed; not applicable: antenna, rebuilt, levels, faults
    note: survivor 95 (control): ... u_lane1.u_rewrite.beat_valid stuck at 0 in '!beat_valid'
    note: the deck ran on 92 of the die's 456 windows; --seed draws others   (2.2, 4.1)
    note: the deck ran on 80 of the die's 396 windows; --seed draws others   (3.1)

The mutant draws took lines of the new bubble logic (the count of
unstalled cycles, the refusal), and the bench killed them; mutant 95 is
the one survivor in each release, as in releases 1.0 to 4.0. The bench's
register latency under traffic was at most 20 ``mgmt_clk`` cycles in
releases 2.2 and 3.1 and 18 in release 4.1, and 8 without traffic; in the
bubble phase every access was acknowledged within 76 core cycles of its
raise and every frame left within 12 cycles.

=================  ==============  ==============  ==============
Figure             Release 2.2     Release 3.1     Release 4.1
=================  ==============  ==============  ==============
Setup, SS          +98.2 ps        +50.1 ps        +69.8 ps
Hold, SS           +24.4 ps        +19.8 ps        +16.7 ps
Hold, FF           +6.5 ps         +7.3 ps         +2.2 ps
Power              99.48 mW        86.19 mW        105.20 mW
Cells, no spares   49,240          49,155          51,407
Area, no spares    9,224.0 um2     9,135.6 um2     9,163.7 um2
IR drop            0.96%           1.26%           0.97%
Clock skew         12.2 ps         18.0 ps         25.5 ps
=================  ==============  ==============  ==============


6 Own checks
============

Each release's own checks and failing cases ran by hand beside the next
sign-off (``make -k signoff-checks-2.2``, ``-3.1``, ``-4.1``), as ``make
signoff`` runs them, and every one passed. Release 4.1's first pass
stopped in two targets: its closure report, because release 2.0's
repair-buffer report was not built yet, and its lockstep case, because
the released case applies to release 4.1's slice only with an offset,
which the target refuses. Commit ``4712c36`` builds the report first and
adds case ``rel41_lockstep_ready_late.patch``; both targets and the input
slice proof's case then passed.

=================================  ================  ================  ================
Check                              Release 2.2       Release 3.1       Release 4.1
=================================  ================  ================  ================
SLVT share                         0.7%              0.6%              2.7%
Clock wiring above the leaves      0 of 129 stray    0 of 118 stray    0 of 143 stray
Clock slew, SS and FF              36.4, 29.2 ps     36.7, 28.9 ps     36.1, 27.4 ps
Spare reach and area               23.1 um, 0.64%    23.3 um, 0.59%    23.2 um, 0.64%
Transition-repair buffers          6,040             5,404             5,889
Scan shift, four-state, abstract   pass              pass              pass
Floorplan and scan, with cases     pass              pass              pass
Lockstep against release 2.2       --                --                4 seeds of
                                                                       200,000 cycles,
                                                                       no difference
Tail proof, input slice proof      --                --                k = 2; equal
                                                                       (abc pdr, 125 s)
=================================  ================  ================  ================

The views of the three (``make rel22-views``, ``rel31-views``,
``rel41-views``) and release 4.0's again (``make speed-views``) were
built; the models of 4.0 and 4.1 now give ``reset bounds: core_rst_n 833
mgmt_rst_n 4000``. ``make release-hashes`` gave:

=======  ================  ================  ================  ================  ================
Release  final.def         final.gds         final.v           SS Liberty        LEF
=======  ================  ================  ================  ================  ================
2.2      f11d8fdee7ec9990  a85ca0aad7f76288  71f95e162b595e2b  1878daf996bf58cd  b619f6a084edda69
3.1      ad1b09b5cff7c410  f21a82b9c12e5eea  04ceb8c0919455b4  b2208193f1dab5aa  a24c015993101d1f
4.1      d8753e929a48a263  3466bbe3a535234e  1d37ae1d464c37fa  59a5edbd03d969bd  b619f6a084edda69
=======  ================  ================  ================  ================  ================

The LEF of releases 2.2 and 4.1 is release 2.0's file, and that of
release 3.1 is release 3.0's.


7 Not run or unchecked
======================

- The three sign-offs of section 5 ran by hand, one after the other, in
  the working checkout, and the own checks beside them; the clean
  ``make signoff`` of section 8 did not end in this run. A clean clone of
  commit ``0cf2086``, built by ``make signoff-layouts`` with an empty
  HOME (the layouts of releases 1.0 and 2.0 and the three new ones side by
  side, 567 s, status 0), gave final DEF, GDS and netlist files of
  releases 2.2, 3.1 and 4.1 that hash equal to those of section 6.
- No further drc draws of the new GDS files ran: one draw each judged 92
  of 456 windows (2.2, 4.1) and 80 of 396 (3.1).
- The bubble phase's insert rounds did not exceed 13 cycles on the
  unmended RTL, so the reservation case of the fault is run but not shown
  failing; counter reads in the phase target VFs without traffic.
- The reviewer's proofs (latency at most 13 without a depth bound, slot
  freeing in either phase on a model of the lookup and counter timing,
  liveness, and release 2.2 equal to release 2.1 without a bubble
  request) ran on the reviewer's own harness and are not in the
  repository; only the input slice proof of release 4.1 against release
  2.2 and the tail proofs are.
- Release 3.1 meets its setup goal by 0.1 ps, and release 4.1's hold at
  FF is +2.2 ps.
- A bubble request that outlives its access still binds and costs its two
  input cycles (design review row B8); the design was not changed for it.


8 CI and the clean build
========================

``.ci/run`` (``make ci``) from a clean clone with an empty HOME:

===========  ========  =======  ==================================================
Commit       Result    Time     Note
===========  ========  =======  ==================================================
``0cf2086``  failed    2,058 s  group 2 stopped: ``ways4-ci-floorplan`` had left
                                the Makefile with release 3.0's group; groups 1
                                and 3 passed
``a61209a``  passed    2,071 s  the target restored in ``scripts/bubble.mk``
===========  ========  =======  ==================================================

Both ran while a clean ``make signoff`` of commit ``0cf2086`` shared the
machine, which started at 22:12 in another clean clone after its
``make signoff-layouts`` (section 7). That ``make signoff`` gave
``SIGNOFF PASS`` with ``--release`` for releases 2.2, 3.1 and 4.1 (29
checks each, ``lock`` not applicable in a clone whose parent folder holds
no lock copy), and the own checks and cases of releases 2.2 and 3.1
ended with exit 0. Release 4.1's own checks started at 00:03 and their
log ends at 00:04, after the SLVT share, clock wiring and clock slew
checks had passed: the loop was stopped there, before it ended, so it
gave no verdict on release 4.1's own checks and no exit status. Run 024
makes the clean ``make signoff`` again.
