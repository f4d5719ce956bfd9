..
   ----------------------------------------------------------------------
   024_clean_signoff.rst
   Clean make signoff on eight processors
   ----------------------------------------------------------------------

=====================================================
Run 024: clean ``make signoff`` on eight processors
=====================================================

A clean ``make signoff`` of commit ``8d27500`` on a machine with eight
processors (0 to 7) signed off releases 2.2, 3.1 and 4.1 and passed the
own checks of 2.2 and 3.1, but exited 1: release 4.1's input slice proof
and its failing case were started under ``taskset -c 8``, which that
machine refused before the prover ran, so the proof ended with no result
and the case did not fail. Every pinned job named fixed processors
(``SPEED_RX_PROOF_CPUS`` 8, ``SPEED_TAIL_PROOF_CPUS`` 4-7,
``SPEED_UNIT_PROOF_CPUS`` 7, ``TAIL_PROOF_CPUS`` 0-3, ``DRC_CLIP_CPUS``
0 and 1).

1 Mend
======

Commit ``3efac76``: each of those defaults now comes from the make
function ``pick_cpus``, which takes processors by position from those
that make may use (``scripts/pick_cpus.sh`` reads the process's affinity
list and wraps round; an unreadable list stops make). On this machine's
15 processors the defaults name the same processors as before. Under
``taskset -c 0-7`` the input slice proof ran on processor 0. The verdicts
of the input and output slice proofs and the lockstep copy check now name
the releases compared (4.1 and 2.2 for the ``rel41-`` targets). No input
of a layout changed.

2 Clean ``make signoff``
========================

A clean clone of commit ``3efac76`` with an empty HOME ran ``make
signoff`` under ``taskset -c 0-7``, so that make and every job it started
could use processors 0 to 7 only, then ``make release-hashes``. It
started at 03:25; ``.ci/run`` of the same commit ran beside it on
processors 8 to 14 until 04:01. ``make signoff-layouts``, the first step,
rebuilt the five layout chains side by side from synthesis on and ended
at 03:34 with exit 0.

==========================================  ==========  ==========  ==========
Step                                        Release     Release     Release
                                            2.2         3.1         4.1
==========================================  ==========  ==========  ==========
Sign-off with ``--release``                 SIGNOFF     SIGNOFF     SIGNOFF
                                            PASS, 29    PASS, 29    PASS, 29
                                            checks      checks      checks
Sign-off ended                              04:26       05:14       06:06
Own checks and failing cases                exit 0      exit 0      exit 0
Own checks ended                            04:36       05:26       06:21
==========================================  ==========  ==========  ==========

``make signoff`` exited 0 after 10,535 s (176 minutes). ``lock`` was not
applicable in the clone, whose parent folder holds no lock copy; ``signoff
run ... --only lock`` of the three configurations in a checkout beside the
lock copy passed (2 of 2 items each). The figures that each sign-off
printed are equal to run 023's, and ``make release-hashes`` gave run 023's
final DEF, GDS, netlist and LEF hashes:

=======  ================  ================  ================  ================
Release  final.def         final.gds         final.v           LEF
=======  ================  ================  ================  ================
2.2      f11d8fdee7ec9990  a85ca0aad7f76288  71f95e162b595e2b  b619f6a084edda69
3.1      ad1b09b5cff7c410  f21a82b9c12e5eea  04ceb8c0919455b4  a24c015993101d1f
4.1      d8753e929a48a263  3466bbe3a535234e  1d37ae1d464c37fa  b619f6a084edda69
=======  ================  ================  ================  ================

The SS Liberty column is ``not built``: ``make signoff`` does not build
the views (``make release-views`` does), and they were not built in this
clone.

Release 4.1's own checks ran the tail proof on processors 4 to 7 (42 s)
and the input slice proof on processor 0 (306 s, "release 4.1's input
slice equals release 2.2's at its outputs from reset (abc pdr)", 4 of 4
covers reached); its failing case failed as it must (5 s).

3 CI
====

``.ci/run`` (``make ci``) of commit ``3efac76`` from a clean clone with an
empty HOME, under ``taskset -c 8-14`` beside the clean ``make signoff``,
passed in 2,109 s (35 minutes). The same for commit ``6e8faf8``, which
adds this record and changes no script, passed in 1,590 s (26 minutes)
on an otherwise idle machine with all 15 processors.

4 Not run or unchecked
======================

- The time of ``make signoff`` on all 15 processors of an otherwise idle
  machine was not measured; 176 minutes is its time on eight, with CI on
  the other seven for its first 35 minutes.
- No run used fewer than eight processors.
- The views were not rebuilt; no input of theirs changed.
