..
   ----------------------------------------------------------------------
   018_release_3_0.rst
   Release build of the five releases from a clean checkout
   ----------------------------------------------------------------------

=============================
Run 018: release 3.0 build
=============================

Commit ``c9a0346`` was cloned into an empty folder, with ``build/`` linked
to an empty cache folder, and built by ``make signoff``, ``make views`` and
``make release-hashes``, with the machine's tools only. ``make signoff``
synthesized the four netlists one after the other (4 threads each), built
the three chains of layouts side by side (release 1.0 with ECO 1, release
2.0 with ECO 2, release 3.0; 8 threads each stage), then ran the whole
sign-off command with ``--release`` on the five releases one at a time,
with each release's own checks and failing cases beside the next
release's sign-off. ``make signoff`` ended with status 0, and ``make views`` with status 0. The three targets took 134 minutes (8,032 s wall time); the
machine also ran CI of the same commit for its first 14 minutes and
further drc draws of release 2.1 throughout (run 016). Run 016 took 112
minutes for four releases with every step one after the other.

Every stage key of releases 1.0 to 2.1, synthesis included, is
byte-equal to run 016's, so those releases' stage inputs did not change.

1 Sign-off
==========

The sign-off's last lines were::

    SIGNOFF PASS balloch_txas: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS balloch_txas_eco1: 30 passed; not applicable: antenna,
    rebuilt, levels, faults
    SIGNOFF PASS balloch_txas_rev2: 30 passed; not applicable: antenna,
    rebuilt, levels, faults
    SIGNOFF PASS balloch_txas_eco2: 30 passed; not applicable: antenna,
    rebuilt, levels, faults
    SIGNOFF PASS balloch_txas_ways4: 30 passed; not applicable: antenna,
    rebuilt, levels, faults

The five ``report.json`` files hold ``release: true``, and the record
check found every recorded figure equal to ``runs/signoff.csv``. Release
3.0's frozen table kept its ports against release 2.1's final DEF, and
its goals passed. Every own check passed on the five
layouts, and all 111 failing cases failed as they must. On release 3.0:

.. code-block:: text

    PASS  slvt-share SLVT 0.5% of 49932 cells, limit 25%
    PASS  clock-layers 0 of 123 nets above the leaves have wire below M6 outside pin access
    PASS  clock-slew SS func: 12990 pins, 17 SRAM clock pins, worst 36.6 ps
    PASS  clock-slew FF func: 12990 pins, 17 SRAM clock pins, worst 29.9 ps
    PASS  spares  flip-flop reach: worst 24.09 um, ... group 41; 0 of 11981 flip-flops beyond 25 um
    PASS  spares  area: spare cells 54.5 um2 of 9211.0 um2 standard-cell area, 0.59%, limit 3.0%
    PASS  utilization    start 51.9% of the L core (30287 um2), target 52%
    PASS  segments       lane0_in: 307 ports on the west edge in the reference's order
    PASS  segments       lane1_out: 307 ports on the notch_horizontal edge in the reference's order
    PASS  segments       1349 signal ports in both, 0 only in the reference, 0 only in the layout
    signoff/power_sources_ways4.toml matches the grid stage

The scan shift simulation passed through all 16 chains, the four-state
run passed on the four-way copy, and the abstract check passed on the new
LEF (1,349 pins reachable, the L blocked on every signal layer).

2 Hashes
========

``make release-hashes`` gave the first 16 hex digits of each release's
files. Releases 1.0 to 2.1 equal run 016 in every column.

=======  ================  ================  ================  ================  ================
Release  final.def         final.gds         final.v           SS Liberty        LEF
=======  ================  ================  ================  ================  ================
1.0      bdeedcb1f63a6ea3  9f6c41d99b03ffe6  a0cdbaf2a469a4c4  c29c2f0b4e6512d5  b619f6a084edda69
1.1      fd85b18d4be438cc  033f49ea0de751f9  80b701ee2e28dbe4  aeb14be932ae06b7  b619f6a084edda69
2.0      866a5653eeed492f  ac6e23f7151490ed  58b0ad998909616d  1e81d3ac2994bbbd  b619f6a084edda69
2.1      be7528a4857570d3  25fead8d8a393804  237fb132c6a52c24  a32431880b60880b  b619f6a084edda69
3.0      6fc03f478a6cbc90  055cb2bd27256625  700c7fcd024753aa  2a8e0295d12ab3ed  a24c015993101d1f
=======  ================  ================  ================  ================  ================

Every other view file of releases 1.0 to 2.1 (Liberty of each corner,
SPEF, SDC, ``grade.tcl``, ``clock_wiring.txt``, the spare-cell lists) also
equals run 016's; only ``MANIFEST.txt`` names the new commit. Release
3.0's final DEF equals that of run 017's trial 3.

3 Release 3.0 beside release 2.1
================================

The main figures of release 3.0 are given below beside release 2.1's
(run 016), from the sign-off unless a report is named.

=====================================  ==================  ==================
Figure                                 Release 2.1         Release 3.0
=====================================  ==================  ==================
Die area, bounding box                 43,233.8 um2        36,605.1 um2
Setup slack, func, SS and FF           +109.8, +322.2 ps   +67.1, +309.1 ps
Setup slack, shift, SS and FF          +743.8, +881.1 ps   +727.2, +871.3 ps
Hold slack, both modes, SS and FF      +30.6, +7.6 ps      +27.0, +4.3 ps
Power at the workload                  99.95 mW            86.03 mW
of which the SRAMs                     69.23 mW (21)       55.88 mW (17)
of which the standard cells            30.73 mW            30.15 mW
of which the clock                     7.60 mW             7.18 mW
Static IR drop, worst rail             0.97% (6.77 mV)     1.26% (8.80 mV)
Standard-cell area, spare cells apart  9,266.0 um2         9,156.5 um2
Placed cells, spare cells apart        49,913              49,437
Signal wire                            486,640 um          461,054 um
Global route overflow                  0                   0
Router markers, flow and sign-off      0 and 0             0 and 0
=====================================  ==================  ==================

Cells by class, from the final DEF (names of the repair, clock, port and
scan enable buffers):

=============  ======  ==========  ======  ==========
Class          2.1     Area um2    3.0     Area um2
=============  ======  ==========  ======  ==========
Function       39,202  7,779.1     38,858  7,722.2
Spare          539     59.3        495     54.5
Clock          533     141.2       478     126.6
Hold           2,625   214.8       2,932   236.0
Transition     6,220   997.8       5,606   918.5
Port           787     59.9        1,017   81.2
Scan enable    546     73.2        546     72.0
All            50,452  9,325.3     49,932  9,211.0
=============  ======  ==========  ======  ==========

Transition-repair buffers by the net that they repair, against release
2.0's (``make ways4-closure-reports``, ``repair_buffers_compare.txt``):

=================================  ===========  ===========
Nets                               Release 2.0  Release 3.0
=================================  ===========  ===========
Lane crossover                     499          813
Lane buses toward the notch edges  849          786
SRAM data                          900          624
High-fan-out controls              1,776        1,668
Other                              2,196        1,715
Synthesis beyond release 1.1       0            0
Total                              6,220        5,606
=================================  ===========  ===========

The lane crossover rose by 314. Each half of the west strip, where the
lanes cross, is 85.6 um tall instead of 92.9 um, which may explain it, but
the cause was not traced. The other classes fell. Release 3.0 has more hold buffers than release 2.0 (2,932
against 2,625) although its hold repair aims 5 ps past the checks instead
of 10, and 230 more port buffers.

The worst setup paths by class at SS are those of run 017, trial 3, since
the layout is the same file (section 2): lane 0's counter adder (+58.6 ps
by the flow's report) and ``mac1_tready`` across lane 1's output region
(+63.8 ps). The layout picture is ``doc/layout_3_0.png``.

4 Not run or unchecked
======================

The drc check judged 92 of the 456 windows of each release's GDS in its
default draw; on release 3.0 no further seed was drawn, so its other
windows are unchecked. The SRAM timing, power and IR drop rest on typical
views and 3 mW a macro.
