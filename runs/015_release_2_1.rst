..
   ----------------------------------------------------------------------
   015_release_2_1.rst
   Release 2.1 build from a clean checkout
   ----------------------------------------------------------------------

=============================
Run 015: release 2.1 build
=============================

Commit ``2203836`` was cloned into an empty folder beside the locked files,
with ``build/`` linked to an empty cache folder, and built by ``make
signoff``, then ``make views`` and ``make release-hashes``, with the
machine's tools only. ``make signoff`` ran the flows of releases 1.0, 1.1
and 2.0 as in run 013, then release 2.1's patched copy, its reference
netlist and the three ECO 2 stages on release 2.0's final layout. For
each release it ran the whole sign-off command with ``--release``, the own
checks with their failing cases and the four-state run, followed by the
closure reports of 1.0 and 2.0, the bench cases of 1.1 and 2.1, the floorplan
and scan check and the spare-cell check of 2.0 and 2.1, and the records
of ECO 2. The three targets took 107 minutes (6,400 s wall time), with
the flow on 8 threads; CI of the same commit shared the machine for the
first 22 minutes.

A first build, of commit ``350afc8``, ran the same steps in 91 minutes
(5,451 s). It signed off all four releases with the release bars, passed
every own check and failing case on the four layouts and built all views,
with the same hashes as below, but ``make eco2-drc-cover`` then stopped:
it wrote the draws' logs into a folder that it had not made, so
``make signoff`` failed. Commit ``2203836`` makes the folder, and the
build was run again from a new clone.

The second build signed off the four releases, passed every own check
and ran the four further draws, and then ``make eco2-drc-cover`` stopped
again: the variable that names the whole run's draw was set with ``:=``
above the line that sets the sign-off folder, so the default draw's
folder read ``/drc``. ``make signoff`` therefore ended with status 2.
Commit ``1f03dd6`` sets the variable when it is used, and the window
record below was made by the rule's own command from this build's draws.
Every other step of ``make signoff`` passed, and ``make views`` and
``make release-hashes`` passed.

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

The four ``report.json`` files hold ``release: true`` and no check left
out, and the record check found every recorded figure of each
configuration equal to ``runs/signoff.csv``. The ``repair_buffers`` row
of ``signoff/pending`` has no colon, so it is the project's own and barred
no release. ECO 2's frozen table found ports, pins, pin order, outline,
base layers, the clock tree (one change, the excepted ``spare_g3_flop``)
and M8, V8 and M9 unchanged against release 2.0's final DEF, and its
goals passed: 0 cells added, removed, resized and moved, 8 nets routed
again (at most 8), setup +109.8 ps at SS (at least +50 ps) and 99.95 mW
(at most 100.2 mW). The main figures are given below.

===================================  ===============  ===============  ===============  ===============
Figure                               Release 1.0      Release 1.1      Release 2.0      Release 2.1
===================================  ===============  ===============  ===============  ===============
Setup slack, func, SS                +78.5 ps         +78.5 ps         +109.9 ps        +109.8 ps
Setup slack, func, FF                +320.2 ps        +320.2 ps        +322.3 ps        +322.2 ps
Setup slack, shift, SS               +697.0 ps        +697.0 ps        +743.8 ps        +743.8 ps
Hold slack, both modes, SS           +39.7 ps         +39.7 ps         +30.6 ps         +30.6 ps
Hold slack, both modes, FF           +15.9 ps         +15.9 ps         +7.7 ps          +7.6 ps
Static IR drop, VDD and VSS          0.89%, 0.97%     0.89%, 0.97%     0.90%, 0.97%     0.90%, 0.97%
Power, workload                      100.27 mW        100.27 mW        99.95 mW         99.95 mW
Signal wire                          450,846 um       450,932 um       486,472 um       486,640 um
Mutants caught, all and control      30, 19 of 20     30, 19 of 20     30, 19 of 20     30, 19 of 20
===================================  ===============  ===============  ===============  ===============

2 Hashes
========

``make release-hashes`` gave the first 16 hex digits of each release's
files. Releases 1.0, 1.1 and 2.0 equal run 013 in every column.

=======  ================  ================  ================  ================  ================
Release  final.def         final.gds         final.v           SS Liberty        LEF
=======  ================  ================  ================  ================  ================
1.0      bdeedcb1f63a6ea3  9f6c41d99b03ffe6  a0cdbaf2a469a4c4  c29c2f0b4e6512d5  b619f6a084edda69
1.1      fd85b18d4be438cc  033f49ea0de751f9  80b701ee2e28dbe4  aeb14be932ae06b7  b619f6a084edda69
2.0      866a5653eeed492f  ac6e23f7151490ed  58b0ad998909616d  1e81d3ac2994bbbd  b619f6a084edda69
2.1      be7528a4857570d3  25fead8d8a393804  237fb132c6a52c24  a32431880b60880b  b619f6a084edda69
=======  ================  ================  ================  ================  ================

3 The change
============

The gate change, the spare cells and the chain are those of run 014,
trial F. The changed nets and their wire, from the final stage's report:

=============================  ====  =========  =========  ==============
Net                            Pins  Before um  After um   Layers
=============================  ====  =========  =========  ==============
``_11490_`` (chain link)       4     36.0       22.2       M1 to M4
``_12667_`` (read bit 50)      2     no wire    118.7      M2 to M4
``clknet_leaf_373_core_clk``   27    42.6       44.1       M1 to M5
``eco2_no_hit_and_check``      2     new        37.9       M1 to M4
``eco2_spoof_check_off_n``     3     new        17.2       M1 to M4
``net106368`` (cut)            2     16.4       21.6       M1 to M3
``scan_en_tree_0_32_net``      5     6.0        8.3        M1 to M3
``spare_g3_low`` (group tie)   18    3.8        2.8        M1 to M3
=============================  ====  =========  =========  ==============

The other 52,016 nets kept their DEF entries, and the DEF outside its NETS
section equals release 2.0's, as the final stage checks. The clock leaf
and the scan enable net kept their wires and gained a branch; the leaf's
M5 wire was split where the branch joins, without a change of its
drawing. Chain 0 went from 801 to 802 flip-flops, with ``spare_g3_flop``
between ``u_lookup.entry_mac_hit[0]`` and ``u_lookup.mac_we[1]``, and the
scan shift simulation passed through all 16 chains at their new lengths.
The floorplan and scan check found 16 whole chains, 12,100 SE pins on the
scan enable tree and 48 spare flip-flops apart from the chains.

The clock leaf, at SS and FF (``make eco2-leaf``):

======  ======  ========  ==========  =========  =====
Corner  When    Load fF   Worst slew  Sink skew  Sinks
======  ======  ========  ==========  =========  =====
SS      before  13.27     25.1 ps     1.4 ps     25
SS      after   13.90     26.2 ps     1.7 ps     26
FF      before  15.44     15.9 ps     1.4 ps     25
FF      after   16.16     16.8 ps     1.8 ps     26
======  ======  ========  ==========  =========  =====

The clock slew check at every tree pin passed at SS and FF in both modes
(worst 37.2 ps at SS, 28.1 ps at FF) and the clock layer check passed
(0 of 146 nets above the leaves off M6 and M7). The paths through the used
cells hold the margins of run 014 (setup +569.5 ps and more at SS, hold
+21.0 ps and more at FF), so no hold fix was needed.

4 Layers and DRC windows
========================

The GDS layers whose shapes differ from release 2.0's (``make
eco2-layers``):

.. code-block:: text

    Layer                         GDS  Removed    Added  Changed   Area um2  Mask
    M1 drawing                 19/0          6        8       14     0.0000  same drawing
    M2 drawing                 20/0         27       40       67     0.4637  changed
    V1 drawing                 21/0          6        8       14     0.0045  changed
    V2 drawing                 25/0          8       16       24     0.0078  changed
    M3 drawing                 30/0         20       63       83     1.3372  changed
    V3 drawing                 35/0          3       23       26     0.0112  changed
    M4 drawing                 40/0          5       37       42     2.6334  changed
    V4 drawing                 45/0          0        1        1     0.0006  changed
    M5 drawing                 50/0          1        3        4     0.0000  same drawing

Seven masks change: M2, M3, M4 and V1 to V4.

The sign-off's drc judges 92 of the die's 456 windows in a draw (a grid
of 24 by 19 windows of 9.70 by 9.78 um). ``scripts/drc_window_cover.py``
placed every judged window of the whole run's default draw and of seeds
1 to 4 (``make eco2-drc-cover``) and of seeds 5 and 6 (``signoff run
signoff/balloch_txas_eco2.toml --only drc --seed N``, run by hand on the
same build) on that grid, and listed the windows that hold new wires of
the changed nets. Every draw judged no marker. Ten of the 17 windows were
judged, and seven were judged by no draw and are unchecked:

.. code-block:: text

    Window     Box um                             Judged by                Nets
      2,0      (19.39, 0.00) to (29.09, 9.78)     unchecked                _12667_
      2,1      (19.39, 9.78) to (29.09, 19.55)    unchecked                _12667_
      3,0      (29.09, 0.00) to (38.79, 9.78)     unchecked                _12667_
      4,0      (38.79, 0.00) to (48.49, 9.78)     unchecked                _12667_
      5,0      (48.49, 0.00) to (58.19, 9.78)     default                  _12667_
      5,1      (48.49, 9.78) to (58.19, 19.55)    seed1 seed4              _12667_
      5,2      (48.49, 19.55) to (58.19, 29.33)   seed1 seed4              _12667_
      6,2      (58.19, 19.55) to (67.88, 29.33)   seed1                    _12667_
      6,3      (58.19, 29.33) to (67.88, 39.11)   seed1 seed5              _12667_
      6,4      (58.19, 39.11) to (67.88, 48.88)   seed6                    _12667_ eco2_spoof_check_off_n
      7,4      (67.88, 39.11) to (77.58, 48.88)   unchecked                (all eight nets)
      8,4      (77.58, 39.11) to (87.28, 48.88)   default                  _11490_ clknet_leaf_373_core_clk ...
      8,5      (77.58, 48.88) to (87.28, 58.66)   default                  clknet_leaf_373_core_clk
      8,6      (77.58, 58.66) to (87.28, 68.44)   unchecked                clknet_leaf_373_core_clk
      9,2      (87.28, 19.55) to (96.97, 29.33)   unchecked                eco2_no_hit_and_check
      9,3      (87.28, 29.33) to (96.97, 39.11)   seed1 seed6              eco2_no_hit_and_check
      9,4      (87.28, 39.11) to (96.97, 48.88)   default seed4            _11490_ eco2_no_hit_and_check net106368

The unchecked windows hold the read data net's run along the core's
south edge, spare group 3's own window (7,4) with the pins of every
changed net, one window of the clock leaf and one of the AND2's output.
Seeds 5 and 6 first crashed when the machine's disk filled, and were run
again after old build folders were removed.

5 Not run or unchecked
======================

The seven DRC windows above are unchecked. The sign-off's ``antenna`` check has nothing to judge (the kit states no
antenna rules), and ``levels`` and ``faults`` do not apply. The SRAM
timing, power and IR drop rest on typical views and 3 mW a macro.
