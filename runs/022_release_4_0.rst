..
   ----------------------------------------------------------------------
   022_release_4_0.rst
   The six releases from a clean checkout, and the unit proofs of 4.0
   ----------------------------------------------------------------------

=====================================================
Run 022: the six releases from a clean checkout
=====================================================

A clean clone of commit bb33c57 is built by ``make signoff``, ``make
views`` and ``make release-hashes``. This record is written while the
build runs; its sections on the sign-offs follow when it has ended.

1 Unit proofs of release 4.0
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
