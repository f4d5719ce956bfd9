..
   ----------------------------------------------------------------------
   013_release_2_0.rst
   Release 2.0 build from a clean checkout
   ----------------------------------------------------------------------

=============================
Run 013: release 2.0 build
=============================

Commit ``ac24366`` was cloned into an empty folder beside the locked files,
with ``build/`` linked to an empty cache folder, and built by ``make
signoff`` and then ``make views`` with the machine's tools only. ``make
signoff`` ran release 1.0's synthesis and flow to GDS with its repair ECO,
the patched copy and its reference netlist, ECO 1 with fill and GDS, and
release 2.0's flow from that netlist to GDS with ``flow/release_2_0.tcl``.
Then for each release it ran the whole sign-off command with
``--release``, the own checks with their failing cases and the four-state
run, followed by release 1.0's closure reports, release 1.1's bench cases,
and release 2.0's floorplan and scan check, closure reports, spare-cell
check and their failing cases. Both targets took 70 minutes together
(4,175 s wall time), with the flow on 8 threads; CI of the same commit and
drc draws of release 2.0's GDS shared the machine for parts of it. The
three layouts were built in the first 13 minutes.

1 Sign-off
==========

The sign-off's last lines were::

    SIGNOFF PASS balloch_txas: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS balloch_txas_eco1: 30 passed; not applicable: antenna,
    rebuilt, levels, faults
    SIGNOFF PASS balloch_txas_rev2: 30 passed; not applicable: antenna,
    rebuilt, levels, faults

The three ``report.json`` files hold ``release: true`` and no check left
out. The lock check compared the locked files with the project's copies,
and the record check found the 17 recorded figures of each configuration
equal to ``runs/signoff.csv``. The frozen table of release 2.0 found its
ports, pin shapes, pin order, outline and the wires and vias of M8, V8 and
M9 unchanged from release 1.0's final DEF. Its goals passed: 49,913 cells
and 9,266.0 um2 without the 539 spare cells (at most 50,000 and under
9,638.5 um2), 99.95 mW (under 100.3 mW) and setup +109.9 ps at SS (at
least +50 ps). The main figures are given below.

===================================  ==================  ==================  ==================
Figure                               Release 1.0         Release 1.1         Release 2.0
===================================  ==================  ==================  ==================
Setup slack, func, SS                +78.5 ps            +78.5 ps            +109.9 ps
Setup slack, func, FF                +320.2 ps           +320.2 ps           +322.3 ps
Setup slack, shift, SS               +697.0 ps           +697.0 ps           +743.8 ps
Hold slack, both modes, SS           +39.7 ps            +39.7 ps            +30.6 ps
Hold slack, both modes, FF           +15.9 ps            +15.9 ps            +7.7 ps
Clock skew, port skew                18.1 ps, 11.1 ps    18.1 ps, 11.1 ps    16.7 ps, 8.5 ps
Static IR drop, worst rail           0.97%               0.97%               0.97%
Power, workload                      100.3 mW            100.3 mW            99.95 mW
Power, standard cells                31.04 mW            31.04 mW            30.73 mW
Cells after synthesis                39,474              39,201              39,201
Cells placed, spare cells apart      56,722              56,726              49,913 and 539
Standard-cell area, spare apart      9,638.5 um2         9,638.8 um2         9,266.0 um2
Signal wire                          450,846 um          450,932 um          486,472 um
Router markers, drc markers judged   0, 0                0, 0                0, 0
Mutants caught, all and control      30, 19 of 20        30, 19 of 20        30, 19 of 20
Coverage, lines and branches         99.87%, 99.71%      99.87%, 99.71%      99.87%, 99.71%
===================================  ==================  ==================  ==================

The power of the standard cells is the sign-off's figure less the 69.23 mW
that it gives the 21 SRAMs (their Liberty power and the assumed 3 mW
each).

2 Cells and buffers
===================

The cells of each layout are given below by the step that made them, from
the names in the final DEF. Function cells are those of the synthesized
netlist, resized; spare cells are release 2.0's groups.

===========================  =============  =============
Cells                        Release 1.0    Release 2.0
===========================  =============  =============
Function                     39,475         39,202
Spare                        --             539
Clock tree                   537            533
Hold repair                  3,947          2,625
Transition repair            11,371         6,220
Port buffers                 846            787
Scan enable tree             546            546
All, spare cells apart       56,722         49,913
===========================  =============  =============

The closure report ``repair_buffers_compare.txt`` gives the transition
buffers by class:

.. code-block:: text

    Class                            Before    After     Change
    -----------------------------------------------------------
    lane crossover                     1185      499       -686
    lane buses toward the notch        3398      849      -2549
    SRAM data                          1027      900       -127
    high-fanout controls               2259     1776       -483
    other                              3502     2196      -1306
    synthesis, beyond release 1.1         -        0          -
    -----------------------------------------------------------
    Total                             11371     6220      -5151

Of release 2.0's 6,220, 5,383 were added by design repair and 837 by the
high-fan-out split, and 1,848 serve nets that reach beyond 100 um. The
target of 3,000 is not met (run 012, section 4).

3 Worst paths
=============

Release 1.0's worst setup path ran from lane 0's MAC ready into its
output slice's skid registers. Timed as the closure report times them
(SS, the kit's extraction, propagated clocks), the MAC ready paths are:

==================  ==========================================  ==========================================
Start               Release 1.0                                 Release 2.0
==================  ==========================================  ==========================================
``mac0_tready``     +76.2 ps to ``skid_data[87]``, 164 um of    +128.0 ps to ``skid_data[137]``
                    wire through 8 buffers
``mac1_tready``     +78.1 ps to ``skid_data[81]``               +104.6 ps to ``skid_tuser[2]``, 164 um of
                                                                wire through 6 buffers
==================  ==========================================  ==========================================

Release 2.0's worst setup path is in lane 1's rewrite, from the verdict
FIFO's read pointer to ``beat_overflow`` (+101.8 ps by the closure report,
18 levels of logic), and its worst hold path at FF runs from
``sch1_tdata[142]`` into the input slice (+8.3 ps by the closure report,
+7.7 ps by sign-off).

4 Own checks
============

The own checks passed on the three layouts. On release 2.0's: SLVT 0.8% of
50,452 cells, clock wiring above the leaves on M6 and M7 (146 nets), clock
slew at every tree pin (37.2 ps at SS, 28.1 ps at FF), the scan shift
through all 16 chains, the abstract check with 1,349 of 1,349 pins
reachable, the four-state run, and the floorplan and scan check (start
utilization 52.0%, placed 55.7%, 49 spare flip-flops apart from the
chains with SE tied low). The spare-cell check read:

.. code-block:: text

    PASS  spares  flip-flop reach: worst 23.26 um, u_lookup.fetch_mac_sa\[55\]$_DFF_P_
          at (96.47, 25.79), group 4; 0 of 12104 flip-flops beyond 25 um, 0 unplaced
    PASS  spares  area: spare cells 59.3 um2 of 9325.3 um2 standard-cell area, 0.64%,
          limit 3.0%
    PASS  spares  row reach: worst 21.59 um at (1.08, 92.20) on ROW_337, group 8; 0 of
          37362 samples beyond 25 um, 6110 in macro channels exempt
    PASS  spares  groups: 49 groups, expected 49
    PASS  spares  spare flip-flops: 49, expected 49
    PASS  spares  contents: 539 spare cells in 49 groups, 0 faults
    PASS  spares  tie nets: 0 spare inputs off their group's tie net, 0 tie nets not
          driven by their tie alone
    PASS  spares  outputs: 0 of 490 spare outputs joined to other pins
    PASS  spares  placement: 0 of 539 spare cells not FIRM
    PASS  spares  scan: 0 of 49 spare flip-flops on a scan chain

Every failing case failed as it must, 44 in all: 11 on release 1.0's
layout (the closure reports' three included), 8 own-check cases and the
3 bench cases of release 1.1, and 22 on release 2.0's layout (8 own-check
cases, 7 of the spare-cell check, 4 of the floorplan and scan check, 2 of
the buffer comparison and 1 of the repair-buffer report's inputs). The
buffer comparison also passed on two unspoiled reports, as it must.

5 Views and equal hashes
========================

``make views`` built the views of the three releases. Releases 1.0's and
1.1's final DEF, GDS and views hash equal to those of run 011, and
release 2.0's LEF equals release 1.0's. The first 16 hex digits of the
sha256 of the main files are given below.

===========================  ==================  ==================  ==================  ==================
File                         Release 1.0         Release 1.1         Release 2.0         Run 011, 1.0 / 1.1
===========================  ==================  ==================  ==================  ==================
``final.def``                bdeedcb1f63a6ea3    fd85b18d4be438cc    866a5653eeed492f    equal / equal
``balloch_txas.gds``         9f6c41d99b03ffe6    033f49ea0de751f9    ac6e23f7151490ed    equal / equal
``balloch_txas.lef``         b619f6a084edda69    b619f6a084edda69    b619f6a084edda69    equal / equal
``balloch_txas.v``           a0cdbaf2a469a4c4    80b701ee2e28dbe4    58b0ad998909616d    equal / equal
``balloch_txas_SS.lib``      c29c2f0b4e6512d5    aeb14be932ae06b7    1e81d3ac2994bbbd    equal / equal
===========================  ==================  ==================  ==================  ==================

The MANIFEST.txt of each release's views lists all 16 files (17 for
release 2.0, with ``balloch_txas_spares.txt``). Every line of releases
1.0's and 1.1's MANIFEST.txt, but the commit, equals that of run 011.

6 Not checked in this run
=========================

- drc ran on the default draw of 92 of the 456 windows for each GDS. On
  release 2.0's GDS, seeds 1 to 6 were drawn outside this run
  (``signoff run --only drc --seed N``, 1 to 6, on the same GDS rebuilt in the working tree), and each judged no marker; windows that no draw reached are unchecked.
- Paths through the SRAMs, the SRAM power and the IR drop rest on the
  kit's typical SRAM views and the assumed 3 mW per macro.
- The trials of run 012 other than trial 6 do not rebuild from a commit.
