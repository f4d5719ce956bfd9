..
   ----------------------------------------------------------------------
   009_release.rst
   Release 1.0 build from a clean checkout
   ----------------------------------------------------------------------

=============================
Run 009: release 1.0 build
=============================

Commit ``1366c1d`` was cloned into an empty folder, with ``build/`` linked to
an empty cache folder, and built by ``make signoff`` and then ``make views``
with the machine's tools only. ``make signoff`` ran synthesis, the flow to
GDS with the ECO stage, the whole sign-off command with ``--release`` in
both modes, every own check and the closure reports. Both targets took
14.5 minutes together (14 m 29 s wall time), with the flow on 8 threads.

The sign-off's last line was::

    SIGNOFF PASS balloch_txas: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

``report.json`` holds ``release: true`` and no check left out, and the lock
check compared the locked limits with the project's copy. The ``record``
check compared the 17 recorded figures with ``runs/signoff.csv`` of run 008
and found them equal.
The main figures are given below. Each equals that of run 008, whose
layout this build repeated: the GDS, LEF, netlist, models, SPEF and SDC
views have the same hashes as the views built from run 008's layout.

===================================  =====================
Figure                               Run 009
===================================  =====================
Setup slack, func, SS                +78.5 ps
Hold slack, func, SS                 +39.7 ps
Hold slack, func and shift, FF       +15.9 ps
Setup slack, shift, SS               +697.0 ps
Clock latency, core_clk, SS          279.0 ps
Clock skew, port skew                18.1 ps, 11.1 ps
Static IR drop, worst rail           0.97% (6.8 mV)
Power, workload                      100.3 mW
Cells after synthesis, placed        39,474, 56,722
Router markers, flow and sign-off    0, 0
drc markers judged                   0
Mutants caught, all and control      30 of 30, 19 of 20
Coverage, lines and branches         99.87%, 99.71%
Die area                             43,233.8 um2
===================================  =====================

The own checks that ``make signoff`` runs all passed: SLVT share 0.7%,
clock wiring above the leaves on M6 and M7, clock slew at every tree pin
in every corner and mode (37.0 ps worst), the scan shift through all 16
chains, the abstract check with every one of the 1,349 signal pins
reachable, and the four-state run. ``make views`` built every view and
wrote ``MANIFEST.txt`` for commit ``1366c1d``. The figures of the README
and of ``runs/signoff.csv`` were compared with ``report.json`` and agree.

Not checked in this run:

- drc ran on the default draw of 92 of the 456 windows. Seeds 1 to 6 were
  drawn afterwards on the same GDS (``signoff run --only drc --seed N``,
  about 7 minutes each) and judged no marker either; the windows that the
  seven draws reached together were not counted, and those that none
  reached are unchecked.
- The failing cases of the own checks (``make checks-fail-cases``,
  ``closure-reports-fail-cases`` and ``bench-fail-cases``) are not part of
  ``make signoff``; they ran on run 008's layout and ``bench-fail-cases``
  runs in CI.
- Paths through the SRAMs, the SRAM power and the IR drop rest on the
  typical-only SRAM views, and are estimates.
- Mutant 95 of the control draw survives, for the reason given in the
  README.
