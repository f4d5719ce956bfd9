..
   ----------------------------------------------------------------------
   010_eco1.rst
   ECO 1 on the release 1.0 layout
   ----------------------------------------------------------------------

===========================================
Run 010: ECO 1, the group-bit rule of 1.1
===========================================

Release 1.1 makes every frame whose SA has the group bit set a spoof drop
(block specification, sections 2.4 and 12). The RTL change is one term in
the way compare of ``txas_lookup`` (``eco/rtl.patch``). This run built the
patched copy, synthesized it as the reference netlist, made the gate change
on release 1.0's routed and repaired database (``build/pd/9_eco.odb``,
before fill), and signed the result off with the ECO's own configuration.
The release 1.0 RTL, bench, scripts and targets were not changed.

1 Reference netlist
===================

``make eco1-synth`` ran release 1.0's synthesis target and script on the
copy, in 5 s. The netlist has 39,222 cells against 39,495 for release 1.0:
synthesis restructured more than the one term, so the reference serves the
proof only, and the layout keeps its own cells.

2 Gate change
=============

In the release 1.0 layout each MAC way's hit flip-flop is loaded by a gate
with a load product (``fetch_valid`` and the compare) and a hold product
(not ``fetch_valid`` and the flop's own value). The gate differs between
ways: AO32 in seven ways with its pins in several orders, and for way 4 an
AO21 behind an AND3 that carries ``fetch_valid``. The stage gives each pair
of ways one AND2 of ``fetch_valid`` and the QN of that pair's copy of SA
bit 40, and connects it where ``fetch_valid`` entered the load product.
It checks that each named pin carries ``fetch_valid`` and that a gate in
front of the flop's gate feeds that way alone. A first trial with one
rule for every way stopped on way 1's pin order and then on way 4's AO21,
which led to the table of pins in ``flow/eco1.tcl``.

The release has no spare cells, so this is an all-layer ECO: the four
gates are new base-layer cells, legalized with every other cell locked,
and the nets whose pins changed lose their wires and are routed again by
the incremental global and detailed route. The stage took 7 s and the fill
and GDS 20 s on 8 threads. Its report (``build/eco1/pd/reports/eco1.txt``)
reads:

.. code-block:: text

    cells added                               4
    cells removed                             0
    cells resized                             0
    cells moved                               0
    nets with changed pins                   12
    router markers                            0
    setup worst slow (ps)                  76.7
    hold worst slow (ps)                   40.6
    setup worst fast (ps)                 316.7
    hold worst fast (ps)                   16.3

The sign-off counted 15 nets routed again. Besides the 12 nets whose pins
changed (``fetch_valid``'s four buffered copies that feed the gates, the
four QN nets of SA bit 40 and the four new nets), the detailed route moved
three neighbours: ``_13093_``, ``_39165_`` and the clock leaf net
``clknet_leaf_9_core_clk``. These were found by comparing the routed nets
of the start and final DEF. That count is the ECO configuration's bound on
nets routed again. The stage's own count compares each net's wire length
and box, and found only two of the three neighbours.

The first version of the stage extracted in the routing session without
the timing mode and read FF hold at -5.9 ps, where the final stage and
sign-off read +16.3 and +15.9 ps. The stage now extracts for timing, and
its figures equal the final stage's (design review, row E9).

3 Worst paths through the new gates
===================================

The gates lie between two flip-flop outputs and the load product, off the
compare. The stage's report of the paths through them
(``eco1_paths.txt``, extracted, both corners in one session) gives:

=======  ==========================================================  ========
Check    Path                                                        Slack
=======  ==========================================================  ========
Setup    ``fetch_valid`` to ``entry_mac_hit[4]``, SS                 +326.9 ps
Hold     ``fetch_mac_sa[184]`` to ``entry_mac_hit[6]``, SS           +109.7 ps
Hold     ``fetch_mac_sa[40]`` to ``entry_mac_hit[1]``, FF            +44.6 ps
=======  ==========================================================  ========

4 Sign-off
==========

The whole sign-off of ``signoff/balloch_txas_eco1.toml`` (without
``--release``) passed every check but ``record``, which had no row yet for
the configuration. That run used the RTL patch with release 1.0's bench.
With the bench's group-SA phase added, a whole run with ``--record`` passed
and wrote the ECO's row of ``runs/signoff.csv``. The check of the stored
MAC words (section 5) came after it, and ``--only design,bench,gatesim,
mutants,coverage`` passed with it, the netlist runs of the bench included.
Each whole run took about 13 minutes (its last check ended at 767 to
771 s). The figures are given below beside release 1.0's (run 009).

===================================  ==================  ==================
Figure                               Release 1.0         ECO 1
===================================  ==================  ==================
Setup slack, func, SS                +78.5 ps            +78.5 ps
Hold slack, func, SS                 +39.7 ps            +39.7 ps
Hold slack, func and shift, FF       +15.9 ps            +15.9 ps
Setup slack, shift, SS               +697.0 ps           +697.0 ps
Clock skew, port skew                18.1 ps, 11.1 ps    18.1 ps, 11.1 ps
Static IR drop, worst rail           0.97%               0.97%
Power, workload                      100.3 mW            100.3 mW
Cells after synthesis, placed        39,474, 56,722      39,201, 56,726
Cell area                            9,638.5 um2         9,638.8 um2
Router markers, drc markers judged   0, 0                0, 0
Mutants caught, all and control      30, 19 of 20        30, 19 of 20
Coverage, lines and branches         99.87%, 99.71%      99.87%, 99.71%
Cells added, removed, resized        --                  4, 0, 0
Cells moved, nets routed again       --                  0, 15
Frozen table, ports to M9            --                  0 changes
===================================  ==================  ==================

The ``equiv`` check proved the ECO netlist equal to the reference
(12,125 next states, 647 outputs, 1,503 macro inputs) with scan held off,
and ``rtl`` proved it against the patched RTL. The own checks on the ECO
layout passed (``make eco1-checks``): SLVT 0.7% of 56,726 cells, clock
wiring above the leaves on M6 and M7 (144 nets), clock slew 37.0 ps at SS
and 32.0 ps at FF, scan shift through all 16 chains, and the abstract
check with 1,349 of 1,349 pins reachable. The four-state run passed on the
patched RTL.

5 Bench
=======

The group-SA phase runs at the end of ``+test=race`` (0.2 s of its run,
19,550 cycles). On release 1.0's RTL it fails, as case
``eco/release_1_0.case`` requires. The Verilator run printed:

.. code-block:: text

    BENCH FAIL output frame does not match the model: lane 1 frame 1753
    (vf 91, 140 bytes, accepted cycle 10063) got 75 bytes tuser 0fdb:
    [VERDICT_PASS 140 bytes, first difference at byte 0]; individual SA with
    its own entry; taken as drops before it: frame 1751 (75 bytes, multicast
    SA 01:00:5e:2b:e0:94 with its own entry) frame 1752 (108 bytes,
    broadcast SA with its own entry)

The 75-byte multicast frame passed on 1.0 and took the place of the next
expected frame. The seeded fault that replaces the stored bit-40 compare by
NOT SA[40] fails the phase too (case
``eco/cases/bench_group_bit_not_compared.patch``):

.. code-block:: text

    BENCH FAIL lane 0 output frame of 152 bytes with no frame expected;
    taken as drops before it: frame 1899 (152 bytes, individual SA
    36:91:1a:6b:28:43 meets the entry 37:91:1a:6b:28:43 at index 228)

MAC entries are write-only at the register port, so the phase checks each
entry that it writes in the SRAM model: the ``fakeram_256x64`` model of
the copy reports every write to the model registry, and the bench compares
the 64-bit word with {STAGE1, data} (50 entries in the run). A fault that
drops bit 40 of the MAC write data leaves every verdict right, because a
group SA is a spoof drop whatever the way holds, and fails on the stored
word (case ``eco/cases/bench_group_entry_not_stored.patch``):

.. code-block:: text

    BENCH FAIL stored MAC entry, way 1 index 16: 011001005e52979a written,
    011000005e52979a stored

6 What failed or went unchecked
===============================

- The mutant draws did not pick the new term. Its stuck-at-1 mutant is
  release 1.0's compare, which case ``release_1_0`` shows failing.
- On release 1.0, only the phase's mixed back-to-back frames and the write
  race fail; the runts and the frames from a group SA against an entry
  that differs in bit 40 behave alike in both releases.
- drc draws 92 of the 456 windows. On the ECO's GDS the default draw and
  seeds 1 to 6 (``signoff run --only drc --seed N``, 8 to 11 minutes each,
  two at a time) judged no marker. Whether the draws reached the four new
  gates was not established, and windows that no draw reached are
  unchecked, as in run 009.
- The typical-only SRAM views and mutant 95 stand as in run 009.
