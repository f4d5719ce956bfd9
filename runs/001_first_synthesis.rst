..
   ----------------------------------------------------------------------
   001_first_synthesis.rst
   First synthesis of the whole RTL
   ----------------------------------------------------------------------

====================================
Run 001: first synthesis
====================================

The whole RTL at commit ``fde3952`` was synthesized at SS with
``MAC_WAYS`` = 8, the planned value and the top of the accepted range. The
run counts the cells from which ``MAC_WAYS`` is chosen.

The count from ``build/syn/cell_count.txt`` is given below.

=======================  ========
Group                    Cells
=======================  ========
All cells                44,175
Flip-flops               12,820
Inverters                10,678
Buffers                  627
Clock gates              21
Other logic              20,006
Macros                   21
=======================  ========

The flavours were LVT 1.6%, RVT 97.3% and SLVT 1.1%. The standard-cell area
was 6,833 um2.

The size estimate of the specification's section 10 counts 6,000 to 10,000
clock-tree, repair and hold buffers on top of the synthesized cells, so the
laid-out block comes to about 50,000 to 54,000 cells at 8 ways. A way
carries about 57 flip-flops and 400 cells of compare logic, so 7 ways would
move the count by about 0.9%, which is less than the spread of the buffer
estimate. ``MAC_WAYS`` therefore stays at 8, which also keeps the planned
associativity.

Synthesis reported its own estimate of placed timing as met with 7 ps to
spare at 1000 ps. Equivalence of the netlist with the RTL was proved.
