..
   ----------------------------------------------------------------------
   019_speed_trials.rst
   Release 4.0 starting point, RTL changes and layout trials
   ----------------------------------------------------------------------

=====================================
Run 019: release 4.0 trials
=====================================

Release 4.0 is release 2.1's function with ``core_clk`` at 833 ps in
release 2.0's outline (specification, section 12.7). This record holds the
unchanged copy at 833 ps, the plan and its review, the RTL changes with
their paths before and after, and four layout trials. Every layout ran the
flow from synthesis to GDS with release 2.0's methods on eight threads
(trial 1 on four), in 10 to 15 minutes each with other runs on the
machine. Slacks are at SS in ``func`` from the flow's final report unless a
sign-off run is named; cell counts include the 539 spare cells unless a
column leaves them out. The trials ran from working copies of the patch;
trial 4's patch and settings are those of commit cbde237, whose
``make speed-final`` gave the same final DEF byte for byte (b4d67fbb94c88968).

1 The unchanged copy at 833 ps
==============================

``make speed-synth SPEED_DIR=build/speed_base SPEED_PATCHES=`` synthesized
release 2.1's copy unchanged with the released script at 833 ps: 39,405
standard cells and 21 macros (39,304 cells at 1,000 ps), 12,105
flip-flops, SLVT 2.7%. Placed with release 2.0's methods, with scan
flip-flops, clock gates, OCV and uncertainty in, and ideal clocks before
the tree, the worst setup path of each class at SS was as follows (``make
speed-path-classes`` on the placed database).

============================  ========  ==========================================================
Class                         Slack ps  Worst path at placement
============================  ========  ==========================================================
All paths                     -117.1    ``u_tx_slice.skid_valid`` to ``skid_data[54]``, lane 0:
                                        408 um of wire with 11 buffers, 576 ps
Lane shifter and rewrite      -22.9     verdict FIFO read pointer to ``beat_overflow``, 12
                                        levels, 598 ps
MAC compare to verdict        +114.0    MAC way 7 to ``entry_mac_hit[7]``
Lookup read to verdict FIFO   +237.6    VLAN way 0 to ``entry_vlan_hit[0]``
Counter read-add-write        +3.5      ``forward_bytes`` to ``sum_bytes[63]``, 18 levels
``sch`` inputs                -65.8     ``sch1_tvalid`` to the registered ready, 7 levels
``mac`` inputs                -111.2    ``mac0_tready`` to ``m_tdata[242]``, 203 um with 6
                                        buffers, 301 ps
``mac`` outputs               -7.8      ``m_tdata[222]`` to ``mac1_tdata[222]``, 150 um
============================  ========  ==========================================================

The flow's own repair then sized, buffered and swapped thresholds: +17.1
ps after the tree, +19.2 ps at global route and +24.0 ps routed, with SLVT
on 0.8% of the cells. ``signoff run --only timing`` on that layout gave
+29.7 ps at SS and +7.1 ps of hold at FF, and ``--only power`` 105.30 mW,
69.61 mW of it in the SRAMs. The layout held 51,018 cells, 362 more than
release 2.0's methods would add (50,117). Release 2.1's own layout, timed
at 833 ps with the same bench, draws 105.73 mW (69.61 mW in the SRAMs,
36.12 mW in the standard cells); the power goal starts from these figures.

2 Plan and review
=================

The plan changed the four units whose classes missed at placement or sat
under the release's 42 ps: the input slice, the output slice, the
rewrite's stage 1 and the counter add, and added no pipeline stage. A
reviewer who had only the specification and the plan worked the cases of
the change request through it and reported eleven findings. Rows S6 to
S16 of the design review keep them. The plan took each fix before the RTL
was written: the slot pointers reset with the valid flags, slot loads from
registers alone, the tag mode found for each slot, a lockstep test against
release 2.1 and a check-only bench phase for the MAC ready held low
through a core reset. One finding, that the base should have been release
3.0, needed no change.

3 RTL changes and layout trials
===============================

Trial 1 took the output slice's clock gates, the rewrite's overflow and
the counters' carry select. Trial 2 added the input slice. Trial 3 moved
the output register's ``tkeep`` and ``tlast`` behind the output gate, held
open in reset, and gave the rewrite's output count two parallel sums.
Trial 4 changed only the settings (below). The flow's final figures of each
trial are given below.

=============================  ========  ========  ========  ========  ========
Figure                         Base      Trial 1   Trial 2   Trial 3   Trial 4
=============================  ========  ========  ========  ========  ========
Synthesized standard cells     39,405    39,463    41,501    41,150    41,150
Flip-flops                     12,105    12,107    12,217    12,217    12,217
Setup at SS, routed (ps)       +24.0     +34.8     +30.5     +10.6     +55.3
Hold at FF, routed (ps)        +7.5      +3.6      +7.0      +9.2      +7.8
Cells of the layout            51,018    51,056    53,420    53,361    52,360
Hold buffers                   2,323     3,058     3,327     3,414     2,628
SLVT share                     0.8%      0.9%      2.0%      0.7%      2.5%
=============================  ========  ========  ========  ========  ========

In trial 1 the output slice's classes closed at placement (``mac`` inputs
-111.2 to +94.6 ps, all paths through the skid +47.9 ps), and so did the
rewrite's (+16.3 ps, now on the kept adder) and the counters' (+78.4 ps).
The worst path moved to the input slice's data path, ``sch1_tkeep[31]`` to
``head_count[1]`` (-96.3 ps). Trial 2's input slice brought the ``sch``
inputs to -16.3 ps at placement, and its routed worst path was
``mac0_tready`` to ``m_tkeep``, 35 flip-flops that had kept their enable on
the free clock. Trial 3 put them behind the gate and routed at +10.6 ps,
with a new set of paths at the top (the rewrite's ``cu_bytes``, the ready,
``sum_bytes``), which showed that paths near the limit move from layout to
layout.

Trial 3 also held 1,091 more hold buffers than the base, 958 of them in
front of the output slices' flip-flops. At FF the gated banks were clocked
39 ps after the rewrite's output register (194.7 ps against 155.9 ps at
``m_tdata[100]``). The high-fan-out split at placement had buffered each
gate's output like a data net, because the clock is ideal there, and the
tree builder then balanced the branch one level late. Trial 4 holds the
gates and their nets from the repair at placement until the clock tree
stage, and repairs setup to 45 ps after the tree and on the global routes
(section 12.7 of the specification). Its hold buffers fell to 2,628, 463
of them in front of the output slices, and every class routed at +55 ps or
more. The routed classes of trial 4, from ``make speed-path-classes`` on
the extracted layout, are given below.

============================  ========  ==========================================================
Class                         Slack ps  Worst path, routed
============================  ========  ==========================================================
All paths                     +55.3     ``frame_op[1]`` to ``cu_bytes[13]``, lane 1's rewrite
MAC compare to verdict        +100.6    MAC way 7 to ``entry_mac_hit[7]``
Lookup read to verdict FIFO   +219.5    VLAN way 0 to ``entry_vlan_hit[0]``
Counter read-add-write        +57.9     ``sum_bytes[2]`` to ``sum_bytes[57]``
``sch`` inputs                +63.3     ``sch1_tvalid`` to the registered ready
``sch`` outputs               +105.8    ready to ``sch1_tready``
``mac`` inputs                +98.0     ``mac1_tready`` to the skid gate's enable
``mac`` outputs               +109.6    ``m_tdata[239]`` to ``mac0_tdata[239]``
============================  ========  ==========================================================

Trial 4 did not bring the placed timing within 5% of the period. At
placement, before any timing repair, its worst class is the lane-wide
stall (-123.3 ps, ``u_tx_slice.stall`` to the input slice's ready through
193 um of wire and 8 buffers), and the MAC compare reads -79.1 ps on the
placement's estimate (+114.0 ps in the base's placement). The stall tree
reaches some 2,300 enables a lane and is repaired only after the clock
tree. A copy of the stall register for each group of stages would shorten
it; that change was not made.

4 Checks of the RTL
===================

- The bench at 0.833 ns on the speed grade's copy, with the check-only
  phase of ``eco/speed/tb.patch`` after the core reset run (``signoff run
  --only lock,design,bench``): 12 runs passed, one beat a cycle, latency 11
  cycles. The seeded fault ``speed_bench_mac_reset_valid`` fails that phase
  (``make speed-bench-fail-cases``).
- ``make speed-lockstep``: release 2.1 and release 4.0 side by side on four
  seeds of 200,000 cycles, every port compared in every cycle and the MAC
  streams' data fields within beats, passed. Seed 1 ran 10,356 and 8,695
  frames on the two lanes, 5,355 one-beat frames right after a frame end,
  1,982 reserving last beats, 13 core resets (9 with the input skid
  holding a beat, 3 with the MAC ready low inside a frame) and 2,017
  register writes. Compared in every cycle, ``mac0_tdata`` differs while
  ``mac0_tvalid`` is low: release 4.0's gated bank holds unknown data
  after a reset. The case ``lockstep_ready_late`` fails the test.
- ``make speed-rx-proof``: the input slice against release 2.1's, see
  section 6.
- One-off proofs while the RTL was written: the output slice against
  release 2.1's by a miter in SBY (abc pdr), with the clock gate modelled
  as a latch and an AND gate and ``scan_en`` held at 0; the counters by
  Yosys' equivalence commands with the SRAM wrappers cut at their pins; the
  rewrite with the byte count held to 32 or less, which the new assertion
  ``a_beat_count`` checks. These proofs are not part of the repository.
- Synthesis kept both copies of the stall flip-flop (register policy keep).

5 Sign-off of trial 4
=====================

``make speed-final`` at commit cbde237 wrote trial 4's layout again, byte
for byte, into ``build/speed/pd``. A whole run of ``signoff run
signoff/balloch_txas_speed.toml --release`` on it took 48 minutes: 29
checks passed, ``record`` failed because ``runs/signoff.csv`` had no row
for the speed grade yet, and antenna, rebuilt, levels and faults had
nothing to judge. Two runs of the checks that give the main figures with
``--record`` then wrote the row's 17 figures (bench, size, routing,
power, slack, exceptions and goals, then placement, constrained and
goals); in each the goals check failed only because that run had not
measured the figures of the other, and the whole run's goals passed. The figures of the whole run are given
below beside release 2.1's (runs 016 and 018 at 1 GHz, and at 833 ps the
power run of section 1).

=====================================  ===================  ===================
Figure                                 Release 2.1          Release 4.0
=====================================  ===================  ===================
Period of ``core_clk``                 1,000 ps             833 ps
Setup at SS, ``func``                  +109.8 ps            +64.2 ps
Hold at SS and FF                      +30.6 ps, +7.6 ps    +24.6 ps, +7.4 ps
Power at the workload                  99.95 mW             104.37 mW
                                       (105.73 at 833 ps)
of which the standard cells            30.73 mW             34.76 mW
Static IR drop                         0.97%                0.98%
Cells, spare cells apart               49,913 and 539       51,821 and 539
Standard-cell area, spare cells apart  9,266.0 um2          9,157.6 um2
SLVT share                             0.8%                 2.5%
Mean clock arrival, ``core_clk`` SS    281.0 ps             276.8 ps
Mean clock arrival, ``core_clk`` FF    176.7 ps             171.6 ps
=====================================  ===================  ===================

Every goal of ``signoff/balloch_txas_speed.toml`` passed: 51,821 cells
against 51,862, 9,157.6 against 9,307.5 um2, 104.37 against 106.79 mW and
+64.2 ps against +42 ps. The frozen table held ports, pins, pin order,
outline, M8, V8 and M9 to release 2.1's final DEF, and the drc draw judged
its windows without a marker.

The own checks of ``make signoff-checks-4.0`` on the same layout passed:
SLVT 2.5% of 52,360 cells; 0 of 142 clock nets above the leaves off M6
and M7; clock slew at 13,312 tree pins and 21 SRAM clock pins at most 38.1
ps at SS and 29.4 ps at FF; all 16 chains shifting; the abstract against
the outline and pin edges; the spare-cell check (every flip-flop within
23.18 um of a group, spare cells 0.64% of the area); the four-state run;
the floorplan and scan check with its cases, pin segments held to release
2.1's final DEF; the lockstep test and the tail proof (k = 2), each with
its failing case; and all 29 failing cases of the layout checks, which
failed as they must. The transition buffers by class, which need release
1.0's layout for release 2.0's own report and ran once that was built,
are given below against release 2.0's (``make speed-closure-reports``).

=================================  ===========  ===========
Class                              Release 2.0  Release 4.0
=================================  ===========  ===========
Lane crossover                     499          396
Lane buses toward the notch        849          804
SRAM data                          900          860
High-fan-out controls              1,776        1,416
Other                              2,196        2,305
In all                             6,220        5,781
=================================  ===========  ===========

``make speed-views`` wrote the views into ``build/speed/views``. The LEF is
release 2.0's file (b619f6a084edda69), the Liberty models give 20,224.5
um2 and the SDC ``core_clk`` at 833 ps.

6 Not run or unchecked
======================

The release build of the six releases from a clean checkout (``make
signoff``) has not run, so release 4.0 is not yet a release. Trials 1 to 3
were judged by the flow's reports and the path-class report only. ``make
speed-rx-proof`` proves the committed input slice equal to release 2.1's
at its outputs from reset (abc pdr, unbounded, 432 s), with
tkeep contiguous and the sweep starting only at a reset's release; the
lockstep test's seeded fault fails it in 4 s. A later version of the
slice with a third copy of the read pointer was proved the same way but
is not in the layout.
