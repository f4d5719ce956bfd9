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
