..
   ----------------------------------------------------------------------
   011_release_1_1.rst
   Release 1.1 build from a clean checkout
   ----------------------------------------------------------------------

=============================
Run 011: release 1.1 build
=============================

Commit ``e6cdcdc`` was cloned into an empty folder beside the locked files,
with ``build/`` linked to an empty cache folder, and built by ``make
signoff`` and then ``make views`` with the machine's tools only. ``make
signoff`` ran release 1.0's synthesis and flow to GDS with its repair ECO,
the patched copy and its reference netlist, ECO 1 with fill and GDS, and
then for each release the whole sign-off command with ``--release``, the
own checks with their failing cases and the four-state run, followed by
release 1.0's closure reports and release 1.1's bench cases. Both targets
took 42 minutes together (2,531 s wall time), with the flow on 8
threads; drc draws of run 010 shared the machine for its first 20 minutes.

Two builds came before it. The first, on commit ``996954f``, reached the
ECO's sign-off without the patched copy and its netlist, because
``eco1-final`` needs neither, and every check of the ECO configuration
failed on the missing design; ``make signoff`` now builds both first. The
second, on commit ``96fe261``, passed as this one did in 32 minutes, but
did not yet run the failing cases of the own layout checks, which ``make
signoff`` then took in for both layouts.

The sign-off's last lines were::

    SIGNOFF PASS balloch_txas: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS balloch_txas_eco1: 30 passed; not applicable: antenna,
    rebuilt, levels, faults

Both ``report.json`` files hold ``release: true`` and no check left out.
The lock check compared the locked files with the project's copies, and
the record check found the 17 recorded figures of each configuration equal
to ``runs/signoff.csv``. The main figures are given below.

===================================  ==================  ==================
Figure                               Release 1.0         Release 1.1
===================================  ==================  ==================
Setup slack, func, SS                +78.5 ps            +78.5 ps
Hold slack, func, SS                 +39.7 ps            +39.7 ps
Hold slack, func and shift, FF       +15.9 ps            +15.9 ps
Clock skew, port skew                18.1 ps, 11.1 ps    18.1 ps, 11.1 ps
Static IR drop, worst rail           0.97%               0.97%
Power, workload                      100.3 mW            100.3 mW
Cells after synthesis, placed        39,474, 56,722      39,201, 56,726
Router markers, drc markers judged   0, 0                0, 0
Mutants caught, all and control      30, 19 of 20        30, 19 of 20
Coverage, lines and branches         99.87%, 99.71%      99.87%, 99.71%
Cells added, removed, resized        --                  4, 0, 0
Cells moved, nets routed again       --                  0, 15
Frozen table, ports to M9            --                  0 changes
===================================  ==================  ==================

The own checks passed on both layouts: SLVT 0.7% (56,722 and 56,726
cells), clock wiring above the leaves on M6 and M7, clock slew at every
tree pin in every corner and mode (37.0 ps worst), the scan shift through
all 16 chains of each netlist, the abstract check with 1,349 of 1,349 pins
reachable, and the four-state run on each release's RTL. Each failing
case of these checks failed as it must, 11 on release 1.0's layout (the
closure reports' three included) and 8 on release 1.1's. The three release
1.1 bench cases failed as they must: release 1.0's RTL
(``multicast SA ... with its own entry``), the stored bit-40 compare
dropped, and bit 40 lost from the stored entry.

``make views`` built both sets of views. Release 1.0's have the hashes of
run 009's, and release 1.1's equal those built from run 010's layout.

Not checked in this run:

- drc ran on the default draw of 92 of the 456 windows for each GDS.
  Seeds 1 to 6 were drawn on the same GDS files outside this run (runs
  009 and 010) and judged no marker; windows that no draw reached are
  unchecked.
- Paths through the SRAMs, the SRAM power and the IR drop rest on the
  typical-only SRAM views, and are estimates.
- Mutant 95 of the control draw survives, as in release 1.0.
