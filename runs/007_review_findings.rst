..
   ----------------------------------------------------------------------
   007_review_findings.rst
   Reports for the review's physical findings
   ----------------------------------------------------------------------

====================================
Run 007: review-finding reports
====================================

``make review-reports`` ran on the layout of run 006, at SS, 0.63 V and
100 C in the ``func`` mode with the grade derates, propagated clocks and
parasitics extracted from the routed layout. The excerpts below are from
``build/checks/review``.

The MAC ready ports reach their load enables with slack to spare (R1, R12).

::

  Port          Endpoints   Setup (ps)    Hold (ps)
  mac0_tready         612        121.8         57.9
  mac1_tready         612        127.5         59.9

Each port group meets its budget (R12).

::

  Group                Side     Ports   Setup (ps)    Hold (ps)
  sch* data inputs     input      612        107.5         41.8
  sch*_tready          output       2        390.1        157.8
  mac* data outputs    output     612        201.4        100.4
  mac*_tready          input        2        121.8         57.9
  reg_* inputs         input       50       1491.1         40.3
  reg_ack, reg_rdata   output      33       1837.8        175.9

The SRAM read arc carries the aged derate of 1.144 (R10).

::

  Macro              Arc (ps)   Setup (ps)
  fakeram_256x64        249.4        424.3
  fakeram7_256x32       249.4        444.7
  fakeram_256x128       249.4        623.3
  fakeram7_128x64       249.4        455.5

The 21 SRAM clock pins lie between 21.6 and 22.6 ps at SS, 12.6 and 13.5 ps
at FF, and 15.6 and 16.6 ps at TT, in both modes (R9). No macro stands in
front of a pin segment, and no macro faces another closer than 8 um (R11).
