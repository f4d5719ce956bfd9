..
   ----------------------------------------------------------------------
   006_signoff_pass.rst
   Whole sign-off run that passed
   ----------------------------------------------------------------------

====================================
Run 006: whole sign-off
====================================

The layout of commit ``bbe7a95`` was rebuilt by ``make final`` from the
committed scripts, with the scan-enable net names of run 004, the grid fix
for drc and the repair settings of run 005. The whole sign-off command ran
on it in both modes in 15 minutes, with ``--record``, and its last line
was::

    SIGNOFF PASS balloch_txas: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The main figures of ``build/signoff/balloch_txas/report.json`` are given
below.

===================================  =====================
Figure                               Value
===================================  =====================
Setup slack, func, SS                +77.8 ps
Hold slack, func, SS                 +33.1 ps
Hold slack, func and shift, FF       +11.4 ps
Setup slack, shift, SS               +722.6 ps
Clock latency, core_clk, SS          270.2 ps
Clock skew                           10.7 ps
Port skew                            4.6 ps
Clock slew at registers, TT          22.6 ps
Static IR drop, worst rail           0.98% (6.8 mV)
Power, workload                      100.1 mW (69.2 mW SRAM)
Placed cells                         56,042
Mutants caught, all and control      28 of 30, 19 of 20
Coverage, lines and branches         99.87%, 99.71%
drc markers judged                   0
Router markers                       0
===================================  =====================

The sign-off printed these notes, which limit what the figures show.

- Paths that touch the SRAMs are estimates, because their timing views are
  typical only. The grade derate of 1.144 and 0.90 covers that view.
- The power of the SRAMs is the 3 mW a macro that the specification
  assumes, so power and IR drop are estimates.
- drc ran the deck on 92 of the die's 456 windows of 10 um. Seeds 0 to 6
  on a byte-identical GDS found no marker, over 213 of the 393 windows
  outside the notch. The flow's KLayout deck on the whole die, with the GDS
  cut to M4 and above, found only stock rules, and reported 4,953 M6.W.2
  markers on the old grid as a control. It does not report V7.M7.EN.1, so
  for that rule the windows that no draw reached are unchecked. Every stack
  of the new grid has as many V7 cuts as V6 cuts.
- lvs takes the SRAMs as black boxes with their LEF pins, and ASAP7 has no
  LVS deck, so the GDS's metal and vias were traced to the cells' pins and
  no device was extracted.
- Power activity comes from a run without cell delays, so glitch power is
  left out.

The project's own measurements ran on the same layout with ``make checks``
and ``make fourstate``, and every one passed. The per-layer clock wiring
report (``build/checks/clock_layers.txt``) summed the clock nets as below,
in um. "Access" is wire below M6 within 1.0 um of a pin of the net, and
"Stray" is any other wire below M6.

::

  Level   Nets   Vias     M2      M3      M4     M5     M6      M7      Access  Stray
  upper    123   4201     8.0     8.3    15.3    7.9  1836.7  2294.4    39.4     0.0
  leaf     417  31977  3840.4  5812.5  2164.7  272.1   232.7   264.5  11941.2   148.4

The other results were SLVT 0.7% of 56,042 cells, a worst clock-tree slew
of 35.3 ps at SS (26.3 ps at FF, 29.1 ps at TT, the same in both modes) over
13,203 tree pins, all 16 chains shifting with no wrong bit, no unknown
control output after reset, and the abstract on the agreed outline with
every pin on its edge.

``make signoff`` then ran from a clean checkout of commit ``bc8a1d9`` in one
call. It rebuilt synthesis to GDS, gave the same figures, passed the record
check against ``runs/signoff.csv`` and ended in ``SIGNOFF PASS``, and the
own measurements passed again. The lock check was not applicable in that
checkout, which had no lock folder beside it.
