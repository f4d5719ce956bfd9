..
   ----------------------------------------------------------------------
   022_release_4_0.rst
   The six releases from a clean checkout, and the unit proofs of 4.0
   ----------------------------------------------------------------------

=====================================================
Run 022: the six releases from a clean checkout
=====================================================

A clean clone of commit bb33c57, with its build folder linked to an
empty cache folder, was built by ``make signoff``, ``make views`` and
``make release-hashes`` with the machine's tools only. ``make signoff``
built the syntheses and then the four layout chains side by side
(release 1.0 with ECO 1, release 2.0 with ECO 2, release 3.0, release 4.0)
in 9 minutes, ran the whole sign-off command with ``--release`` on the six
releases one after the other, and beside each following sign-off the
previous release's own checks and failing cases. ``make signoff`` ended
with status 0 after 343 minutes (06:43 to 12:27), ``make views`` with
status 0 after 8 minutes. The machine also ran, beside
it, the further drc draws of section 2 (until 09:06, one draw from 09:45
to 10:17 that was stopped, and three from 12:02), a CI run of a later commit for its last hour, and from
10:18 the own checks of releases 3.0 and 4.0 once more by hand in the same
clone (``make signoff-checks-3.0`` and ``signoff-checks-4.0``, both exit
0, in 14 and 33 minutes), to know their result before the make target's
loop reached them.

1 Sign-offs
===========

==========  ==========================  ==========  ======  ==================================
Release     Configuration               Verdict     Checks  Run time (wall clock)
==========  ==========================  ==========  ======  ==================================
1.0         balloch_txas                PASS        29      31 min (06:52 to 07:23)
1.1         balloch_txas_eco1           PASS        30      43 min (07:23 to 08:06)
2.0         balloch_txas_rev2           PASS        30      49 min (08:06 to 08:56)
2.1         balloch_txas_eco2           PASS        30      43 min (08:56 to 09:39)
3.0         balloch_txas_ways4          PASS        30      56 min (09:39 to 10:35)
4.0         balloch_txas_speed          PASS        30      50 min (10:35 to 11:25)
==========  ==========================  ==========  ======  ==================================

Each sign-off included the record check against ``runs/signoff.csv``, and
gave the figures of the README's table: for release 4.0 setup +64.2 ps
and hold +7.4 ps at 833 ps, 104.37 mW, 51,821 function cells and 9,157.6
um2, as in runs 019 and 021; for releases 1.0 to 3.0 those of run 018.
``make signoff`` took 343 minutes, over the about three hours that
release 4.0's change request gives for it. The sign-offs took 31 to 56
minutes each with the machine shared, and the loop runs each release's
own checks only after the previous release's: release 2.1's own checks
(its four drc draws at the sign-off's thread count, then the clip decks on
one core) ran from 09:39 to 11:33, so the loop reached release 3.0's
checks at 11:33 and release 4.0's at 11:44, after the last sign-off had
ended at 11:25. Every release's own checks and failing cases ended with
status 0 in the make target's loop: 1.0, 1.1, 2.0, 2.1 (with release 2.1's four drc draws and the clip check with its case), 3.0 and 4.0 (with the lockstep test, the tail proof and the input slice's proof, each with its case).

2 Further drc draws of release 3.0
==================================

``make ways4-drc-more`` (run 020, section 2) went on from its logs on the
working checkout's build, whose release 3.0 GDS is run 018's
(055cb2bd27256625): seeds 12 to 16 ran, two or three side by side at
three threads each, beside the clean build's first sign-offs, in 47 to
58 minutes each, every one without a marker. They were then stopped to
give the clean build the machine. With the 16 draws of run 020, 21 of
the 40 draws have run; the record of the 21
(``build/ways4/pd/reports/ways4_drc_windows.txt``, written by the target
with ``WAYS4_DRC_DRAWS`` naming them) gives:

==================================  ==================================
Item                                After 21 draws
==================================  ==================================
Windows judged                      260 of 396
Spare groups wholly judged          35 of 45
Spare groups in part                6, 28, 40
Spare groups in no judged window    1, 23, 29, 30, 37, 38, 39
Lane 1 bank columns                 25 windows, 18 judged; 18,1 18,2
                                    19,1 20,0 20,1 21,1 21,2 unjudged
South VLAN row (ways 2 and 3)       15 windows, 5 judged; 12,0 to 12,3
                                    13,0 13,1 14,0 to 14,3 unjudged
==================================  ==================================

Seeds 17 to 35 have not run, so the windows that no draw judged are
unchecked; the target resumes from the logs in ``build/ways4/drc``.

3 Unit proofs of release 4.0
============================

``make speed-unit-proofs`` and ``make speed-unit-proofs-fail-cases``
(``scripts/speed_unit_proofs.mk``) ran on the build of the working
checkout, whose copies of release 2.1 and release 4.0 are those of run
021, while the clean build ran beside them:

- counters: Yosys' equivalence commands on release 2.1's unit (gold) and
  release 4.0's (gate), every wire that both name alike paired, outputs,
  registers and the SRAM wrappers' pins among them, the wrappers black
  boxes whose outputs both copies share, so that the proof holds whatever
  the memory returns: 1,287 equivalence cells proved by induction over
  the registers, in under a second. Case ``speed_counters_carry_wrong``
  (the byte counter's upper half steps by 2) leaves 48 cells unproved.
- rewrite: the same, with both copies behind one clamp of the byte count
  to at most 32, the bound that release 4.0's overflow rule needs and that
  the rewrite's assertion ``a_beat_count`` checks in the bench: 2,085
  cells proved in 4 s. Case ``speed_rewrite_overflow_wrong`` (a 31-byte
  beat taken as an overflow) leaves one cell unproved,
  ``beat_overflow``.
- output slice: a miter in SBY, both slices from any one state that they
  share, unbounded (abc pdr, 140 s on one core): the valid flag, the
  stall and the skid's valid flag agree in every cycle, and tdata, tkeep,
  tlast and tuser whenever tvalid is high, the skid's fields whenever the
  skid holds a beat; both covers reached. The clock gate is the cell's
  Liberty type (``latch_posedge_precontrol``) written as a latch and an AND
  gate, with ``scan_en`` at 0. Case ``speed_tx_gate_on_ready`` (the output
  bank's gate opens on the MAC ready alone) fails in 4 s.

These replace the one-off proofs of run 019, section 4, which were not
part of the repository. CI runs them in its fifth group. What they leave
out: the byte count's bound is asserted by the bench, not proved; the
output slice's data fields may differ while tvalid is low, as the
lockstep test also shows; scan shift is not covered.

4 Hashes
========

``make release-hashes`` gave the first 16 hex digits of each release's
files below, equal in every column to run 021, and for releases 1.0 to
3.0 to run 018.

=======  ================  ================  ================  ================  ================
Release  final.def         final.gds         final.v           SS Liberty        LEF
=======  ================  ================  ================  ================  ================
1.0      bdeedcb1f63a6ea3  9f6c41d99b03ffe6  a0cdbaf2a469a4c4  c29c2f0b4e6512d5  b619f6a084edda69
1.1      fd85b18d4be438cc  033f49ea0de751f9  80b701ee2e28dbe4  aeb14be932ae06b7  b619f6a084edda69
2.0      866a5653eeed492f  ac6e23f7151490ed  58b0ad998909616d  1e81d3ac2994bbbd  b619f6a084edda69
2.1      be7528a4857570d3  25fead8d8a393804  237fb132c6a52c24  a32431880b60880b  b619f6a084edda69
3.0      6fc03f478a6cbc90  055cb2bd27256625  700c7fcd024753aa  2a8e0295d12ab3ed  a24c015993101d1f
4.0      b4d67fbb94c88968  417360466893ef49  d10f7581af6ebf76  6c901579b9a0495d  b619f6a084edda69
=======  ================  ================  ================  ================  ================

Release 4.0's LEF equals release 2.0's, as its change request asks.
