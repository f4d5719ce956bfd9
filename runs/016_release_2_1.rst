..
   ----------------------------------------------------------------------
   016_release_2_1.rst
   Release 2.1 build that passed, DRC windows and the tail proof
   ----------------------------------------------------------------------

=====================================
Run 016: release 2.1 build
=====================================

Commit ``2fe249e`` was cloned into an empty folder, with ``build/`` linked
to an empty cache folder, and built by ``make signoff``, ``make views`` and
``make release-hashes``, with the machine's tools only. The commit is run
015's with the stream step's fix (section 3) and the mended ECO 2 DRC
record. ``make signoff`` ran the flows of releases 1.0 to 2.1 as in run
015, the whole sign-off command with ``--release`` on each of the four,
the own checks and their failing cases, and the records of ECO 2. It
ended with status 0, and ``make views`` with status 0. The three targets
took 112 minutes (6,723 s wall time) on the machine, which also ran
release 3.0's trials for most of that time. Release 2.1 is therefore
commit ``2fe249e``.

1 Sign-off and checks
=====================

The sign-off's last lines were::

    SIGNOFF PASS balloch_txas: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS balloch_txas_eco1: 30 passed; not applicable: antenna,
    rebuilt, levels, faults
    SIGNOFF PASS balloch_txas_rev2: 30 passed; not applicable: antenna,
    rebuilt, levels, faults
    SIGNOFF PASS balloch_txas_eco2: 30 passed; not applicable: antenna,
    rebuilt, levels, faults

The four ``report.json`` files hold ``release: true``, and every figure
equals run 015's: setup +78.5, +78.5, +109.9 and +109.8 ps at SS, hold
+15.9, +15.9, +7.7 and +7.6 ps at FF, 100.27, 100.27, 99.95 and 99.95 mW,
and a static drop of 0.97% on the worst rail. Every own check passed on
the four layouts, and all 77 failing cases failed as they must. On
release 2.1 the clock slew check at every tree pin gave 37.2 ps at SS and
28.1 ps at FF, and the spare-cell check gave:

.. code-block:: text

    PASS  spares  flip-flop reach: worst 23.26 um, ... group 4; 0 of 12105
          flip-flops beyond 25 um, 0 unplaced (groups as places, used
          flip-flops with the function's)
    FIGURE spares  unused flip-flop reach: 2 of 12105 flip-flops farther
          than 25 um from every one of 48 unused spare flip-flops, worst
          29.97 um, spare_g3_flop at (76.76, 46.30)
    PASS  spares  area: spare cells 59.3 um2 of 9325.3 um2 standard-cell
          area, 0.64%, limit 3.0%

2 Hashes
========

``make release-hashes`` gave the first 16 hex digits of each release's
files, which equal run 015's in every column.

=======  ================  ================  ================  ================  ================
Release  final.def         final.gds         final.v           SS Liberty        LEF
=======  ================  ================  ================  ================  ================
1.0      bdeedcb1f63a6ea3  9f6c41d99b03ffe6  a0cdbaf2a469a4c4  c29c2f0b4e6512d5  b619f6a084edda69
1.1      fd85b18d4be438cc  033f49ea0de751f9  80b701ee2e28dbe4  aeb14be932ae06b7  b619f6a084edda69
2.0      866a5653eeed492f  ac6e23f7151490ed  58b0ad998909616d  1e81d3ac2994bbbd  b619f6a084edda69
2.1      be7528a4857570d3  25fead8d8a393804  237fb132c6a52c24  a32431880b60880b  b619f6a084edda69
=======  ================  ================  ================  ================  ================

3 Stream step
=============

``flow/stream.py`` ended with ``sys.exit`` on a DEF without the block's top
cell, and KLayout ends such a script with status 0, so the stream step
passed without writing a GDS. It now raises, which ends KLayout with a
non-zero status. Case ``tests/cases/stream_top_missing.def``, a DEF of
another design (``make stream-fail-cases``, in CI and in ``make
signoff``), fails with ``stream: the DEF holds no cell balloch_txas`` and
writes no GDS; with the old script the same case passed. The GDS of every
release hashes as in run 015 (section 2).

4 DRC windows
=============

The sign-off's drc judges 92 of the die's 456 windows in a draw (a grid of
24 by 19 windows of 9.70 by 9.78 um), and the seed fixes the draw. After
the whole run's draw and seeds 1 to 4 of ``make signoff`` had judged 9 of
the 17 windows that hold ECO 2's new wires, ``make eco2-drc-more`` ran
seeds 5 to 39 on this build's GDS of release 2.1, three to ten draws side
by side with 2 or 3 threads each, and wrote the record after every round.
Seeds 30 to 34 first stopped at once when the machine's disk filled; old
build folders were removed and the five were drawn again. It ran from a
checkout of the later commits that hold the target, with ``build/`` still
this build's. One of them held a changed synthesis key recipe, so release
2.1's copy was synthesized again, which wrote the same netlist byte for
byte, and no layout stage ran again. Every draw judged no marker (40 draws
in all). After the 40 draws, 2 windows remain unchecked.

``scripts/drc_window_cover.py`` placed each judged window of every draw on
the grid. Together the draws judged 342 of the 456 windows, so they do
not spread evenly: draws of 92 windows chosen without bias would have
reached nearly every window by now. The 17 windows that hold new wires:

.. code-block:: text

    Window     Box um                             Judged by                Nets
      2,0      (19.39, 0.00) to (29.09, 9.78)     seed28                   _12667_
      2,1      (19.39, 9.78) to (29.09, 19.55)    seed10                   _12667_
      3,0      (29.09, 0.00) to (38.79, 9.78)     unchecked                _12667_
      4,0      (38.79, 0.00) to (48.49, 9.78)     seed19                   _12667_
      5,0      (48.49, 0.00) to (58.19, 9.78)     default seed21 seed26    _12667_
      5,1      (48.49, 9.78) to (58.19, 19.55)    seed1 seed4 seed26 seed32 _12667_
      5,2      (48.49, 19.55) to (58.19, 29.33)   seed1 seed4 seed24 seed30 seed39 _12667_
      6,2      (58.19, 19.55) to (67.88, 29.33)   seed1 seed28             _12667_
      6,3      (58.19, 29.33) to (67.88, 39.11)   seed1 seed5 seed18 seed28 _12667_
      6,4      (58.19, 39.11) to (67.88, 48.88)   seed6 seed8 seed11 seed20 seed34 _12667_ eco2_spoof_check_off_n
      7,4      (67.88, 39.11) to (77.58, 48.88)   seed8                    _11490_ _12667_ clknet_leaf_373_core...
      8,4      (77.58, 39.11) to (87.28, 48.88)   default seed10 seed13 seed14 seed29 seed37 _11490_ clknet_lea...
      8,5      (77.58, 48.88) to (87.28, 58.66)   default seed25 seed31    clknet_leaf_373_core_clk
      8,6      (77.58, 58.66) to (87.28, 68.44)   unchecked                clknet_leaf_373_core_clk
      9,2      (87.28, 19.55) to (96.97, 29.33)   seed9 seed12             eco2_no_hit_and_check
      9,3      (87.28, 29.33) to (96.97, 39.11)   seed1 seed6 seed22       eco2_no_hit_and_check
      9,4      (87.28, 39.11) to (96.97, 48.88)   default seed4 seed9 seed11 seed14 seed17 seed19 seed21 seed26...

For release 2.0, ``make rev2-drc-cover`` ran seeds 1 to 6 on this build's
GDS of release 2.0 (six side by side, 2 threads each), all without a
marker. With the whole run's draw the seven draws judged 213 of the 456
windows, the same count as the first seven draws of release 2.1, since
both dies share the grid. 31 of release 2.0's 49 spare groups lie wholly
in judged windows; groups 1, 4, 5, 7, 12, 14, 19, 21, 25, 28, 45 and 46
lie in no judged window, and groups 2, 3, 26, 29, 30 and 35 in part.

5 Mutant 95
===========

Mutant 95 of the control draw (``beat_valid`` stuck at 0 in the rewrite's
``emit_tail``) has survived since release 1.0. A bounded check of 35
cycles and an unbounded proof that did not finish in 25 minutes were the
first two attempts (run 008). The third is an induction proof of
assertion ``a_tail_reserved`` (``make tail-proof``, outside CI, with a
limit of 30 minutes on four pinned cores; an undecided or timed-out
result fails). Its harness, ``tests/formal/tail_proof_top.sv``, holds one
lane's input slice, holding stages, verdict FIFO and rewrite:

- frame data, ``tuser`` and the verdict values are free inputs that no
  assertion reads; the stall, the sweep and the bubble requests are free,
  and the mode table is one free entry that every VF reads;
- the lookup is taken to return one verdict a request, in order and in
  time for the pop (the bench's assertion ``a_verdict_ready``); strip is a
  free choice, only for a frame long enough to hold its tag;
- framing follows section 2.1 of the specification, and reset comes only
  in the first cycle;
- the invariants state the input slice's reserved empty cycle behind a
  last beat that needs an extra output beat, the shared stall of the
  holding stages, the verdict FIFO's fill against the first beats held,
  and the rewrite's empty stage behind such a beat. Each is asserted and
  proved, none assumed.

The proof passed by k-induction at k = 2 in 12 s, with no counterexample
in 40 cycles from reset and all five cover statements reached. ``make
tail-proof-fail-case`` removes the reservation from the input slice's
hold-back (``tests/cases/tail_proof_no_reservation.patch``), and the proof
then ends with a counterexample from reset in which ``a_tail_reserved``
fails at step 16, after an insert-one frame of two beats whose last beat
holds 29 bytes. The mutant is therefore equivalent within the stated
abstraction; the sign-off's draw still lists it as a survivor.

6 Not run or unchecked
======================

Only one lane was proved, and a reset in mid-traffic, the sweep's own
assertion and the lookup's order and latency are outside the proof. The
SRAM timing, power and IR drop rest on typical views and 3 mW a macro. 2
of the 17 windows over ECO 2's wires were judged by none of the 40 draws
and are unchecked: (3,0) at (29.09, 0.00) to (38.79, 9.78), (8,6) at
(77.58, 58.66) to (87.28, 68.44).
