..
   ----------------------------------------------------------------------
   003_first_route.rst
   First clock tree, routing and GDS
   ----------------------------------------------------------------------

====================================
Run 003: first routed layout
====================================

The RTL with the strip look-ahead and the per-way compare (commit
``07d87a7``) was synthesized again and taken from placement through the
clock trees, global and detailed routing, fill and the GDS merge. The flow
takes about two minutes on eight threads. The figures by stage are given
below, in ps at the slow (SS) and fast (FF) corners of the ``func`` mode.

==========  ========  ========  =======  =======  ========  =========  ==========
Stage       Setup SS  Setup FF  Hold SS  Hold FF  Overflow  Std cells  SLVT share
==========  ========  ========  =======  =======  ========  =========  ==========
5_place     +64.1     --        +19.3    --       --        --         0.8%
6_cts       +51.9     +301.1    +37.8    +9.7     --        68,578     1.8%
7_grt       +107.0    +342.4    +38.1    +10.1    0         69,615     2.0%
9_final     +113.7    +347.0    +38.1    +9.4     --        69,615     2.0%
==========  ========  ========  =======  =======  ========  =========  ==========

The per-way compare removed the lookup path of run 002. Setup after the tree
was +18 ps before repair, so no RTL path needed another stage.

Seven runs decided the flow's settings, each on the cause read from its
reports.

- The first route left five M4 spacing markers at the lowest pin of each
  stacked counter bank, beside the bank below. The banks now stand 0.48 um
  apart.
- The trunk rule of double width was written at the default width, because
  the kit's M6 and M7 width table has no 0.064 um step. The rule now keeps
  the least width and doubles the spacing.
- The slow corner had 12,611 pins over 80 ps on the scan-enable tree, which
  repair skipped under the case analysis of ``scan_en``, and 66 ports had no
  buffer. Ports are buffered and the design rules are repaired with that
  case analysis lifted, which left no pin over (worst 68.4 ps).
- A tree built to the 50 ps limit measured 45.1 ps on extracted wires. It is
  now built to 40 ps and measures 35.2 ps.
- Detailed routing took 19% of the trunk wire to M4 and M5. Each trunk net,
  and each net that feeds an SRAM clock gate, now has its own M6 to M7
  range, and the clock-layer check passes on all 142 nets above the leaves.
- The tree builder put a buffer behind each SRAM clock gate, two of them
  23.0 and 25.6 um from their pins. Each is now moved beside its pin and
  fixed there, within 3.1 um.
- The first stage reports timed the clocks as ideal. Those figures were
  discarded.

The router reports 1,228 markers, each a short and an end-of-line marker at
one of the 614 pins on the notch edges, because it treats the notch as an
obstruction. The sign-off's routing check finds none of them.

The sign-off's slack, electrical and clocks checks passed on this layout
(setup +128.1 ps at SS, hold +9.2 ps at FF, clock skew 9.8 ps, clock slew
22.3 ps at the registers).
