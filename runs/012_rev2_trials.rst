..
   ----------------------------------------------------------------------
   012_rev2_trials.rst
   Release 2.0 trials, placement experiments and synthesis trial
   ----------------------------------------------------------------------

============================================
Run 012: release 2.0 trials
============================================

Release 2.0 is a new layout of release 1.1's function in release 1.0's
outline and pins (specification, sections 10 and 12). This record holds the
trials that chose its settings: a synthesis trial, a series of experiments
on release 1.0's global placement, and ten whole trials of the flow, each
from release 1.1's netlist to GDS in about four minutes on six threads.
Trial settings were variants of ``flow/release_2_0.tcl`` as named in each
section, run from working copies that were not committed one by one. The
settings that were kept are those of trial 6, committed in eb74bd0, and
only they rebuild from a commit. Cell counts leave the 539 spare cells out. Power is the sign-off's
figure at the workload; the other slacks are the flow's own final report
unless a sign-off run is named.

1 Synthesis trial
=================

Synthesis keeps every register as written (``set_keep_registers``), which
the ``rtl`` check needs, so it leaves flip-flops at drive 1 and repairs
load with inverters. A trial with the wire load doubled (figure ``wires``
2.0) gave 784 more inverters and only 94 more flip-flops of drive 2, for
63 um2. One that let synthesis build trees for pins of more than 32 data
loads (``pin_trees`` 32) gave the same netlist as release 1.1. Neither
sized drivers by load, so release 2.0 keeps release 1.1's netlist and sizes
at placement. Its start utilization stays at 52.0% of the L.

2 Placement experiments
=======================

Each experiment read release 1.0's global placement (``4_global.odb``)
and ran a sizing step and the flow's two rounds of design repair. Buffers
are those that repair added, plus those of the high-fan-out split.

================================================================  ========
Step before design repair                                         Buffers
================================================================  ========
none (release 1.0)                                                10,735
sizing to 72 ps, drivers put back where no drive meets it          6,774
sizing to 72 ps, keeping the drive that comes nearest              6,579
as above, with all buffers open to repair                          6,434
sizing to 64 ps, nearest drive kept, all buffers open              5,901
sizing to 64 ps, then high-fan-out nets split per 30 fF            5,149
as above, split per 20 fF                                          5,393
as above, 30 fF, sized drivers held during the first repair        4,796
as above, one strong buffer beside each driver that still misses   5,407
================================================================  ========

After sizing to 64 ps, 705 nets still missed 80 ps, yet repair buffered
2,200 nets: it keeps a margin for what routing adds (its message RSZ-9914),
and buffers 50 to 100 um nets with two or three buffers at the placement's
wire estimate. A strong buffer beside each driver did not help, because
repair then added repeaters along the wire all the same. Repair working to
90 ps left 103 pins over 80 ps, so the margin is not the whole cause:
those nets need buffers at the estimate. A target density of 0.72 or 0.80
in place of 0.65 changed the count by under 2%.

3 Trials
========

==  ===================================================  ======  ======  =====  ========  ==========
#   Change from the trial before                         Cells   Trans.  Hold   Area um2  Result
==  ===================================================  ======  ======  =====  ========  ==========
1   sizing to 56 ps, nearest drive kept, split, spare    51,359  5,966   4,293  9,637.4   102.43 mW
    groups on a 30 um grid, hold margin 20 ps
2   scan enable tree of BUFx8, output-slice regions,     50,867  5,835   3,999  9,694.3   see text
    soft blockages in channel parts out of reach
3   sizing to 64 ps, drivers put back, hold margin       49,653  6,589   2,048  9,181.5   99.95 mW
    10 ps
4   hard blockages, clock-gate spots 10 by 3 um open     49,779  6,710   2,022  9,486.7   18 far
5   clock-gate spots 6 by 1.5 um, soft                   50,322  6,789   2,526  9,504.3   reach met
6   nearest drive kept, drive-4 flip-flops barred        49,913  6,220   2,625  9,266.0   99.95 mW
    after placement
7   hold margin 5 ps                                     49,909  6,231   2,610  9,267.1   no gain
8   sizing to 56 ps                                      49,329  6,094   2,216  9,405.1   100.71 mW
9   high-fan-out split per 40 fF                         50,355  6,355   2,935  9,297.4   worse
10  sizing to 60 ps                                      50,074  6,123   2,897  9,384.2   over 50k
==  ===================================================  ======  ======  =====  ========  ==========

Trial 1 signed off with ``equiv``, ``rtl``, ``structure``, ``frozen``,
``lvs``, ``routing``, ``placement``, ``electrical``, ``slack``, ``clocks``,
``constrained`` and ``power`` passing with the 49 spare groups in the
layout and no entry for them in the configuration. Its ``goals`` failed on
51,359 cells and 102.43 mW, setup was +77.6 ps and hold +14.5 ps. Its
power rose because sizing to 56 ps and keeping the nearest drive left
5,266 flip-flops at drive 4 (release 1.0 has 1,725). A drive-4 scan
flip-flop loads the clock with 0.58 fF against 0.44 fF and drew 2.3 uW
at the workload against 1.4 uW at drive 2. The transition buffers saved
1.4 mW, and the flip-flops cost 3.2 mW.

The spare-cell check on trial 1 found 60 flip-flops up to 44.7 um from a
group. All stood at the bottom of the 8 um channels between facing MAC
ways, 42 um deep, where no group may stand. Trial 2 closed the channel
parts out of a group's reach to placement with soft blockages, which
legalization still used (14 flip-flops far). Hard blockages first overlaid
the fixed end cells (the placer stopped on DPL-0033), and with the end
cells cut out they kept the SRAM clock gates from their places beside the
clock pins (the tree stage stopped: a gate 20.2 um from its pin). Trial 4
left 10 by 3 um spots open at the clock pins, and 18 flip-flops went
there. Trial 5 made 6 by 1.5 um spots soft and met the reach.

Trial 2's output-slice regions moved the worst setup path of release 1.0
(``mac0_tready`` into lane 0's skid registers, +76.2 ps, 164 um through 8
buffers) off the top of the list; its worst ``mac`` input path became
``mac1_tready`` into lane 1's skid registers at +88.1 ps (140 um through 8
buffers). Trial 2's scan enable tree of BUFx8 took away the 546 buffers
that repair after the clock tree put on the 512 leaves of release 1.0's
BUFx4 tree. Trial 3's hold margin of 10 ps halved the hold buffers, and
its sign-off read hold at +3.5 ps at FF.

Trial 6 is the trial that was kept: cells and power meet their goals, with
87 cells and 0.25 mW to spare. Trials 7 to 10 looked for more room and
found none: the cell count moved by several hundred from trial to trial
with the hold buffers, and sizing to 56 ps gave 100.71 mW. A rebuild of
trial 6's settings in ``build/rev2/pd`` gave the same DEF.

4 Transition target
===================

The target of at most 3,000 transition-repair buffers was not met. Three
attempts of a different kind were made: sizing ahead of repair with the
high-fan-out split (trial 1, 5,966), more sizing at a tighter target
(trial 8, 6,094 at 100.71 mW), and a strong buffer beside every driver
that sizing could not help (section 2, worse than without). The best
figure of a trial that met the power goal is trial 6's 6,220. The count is
held up by SRAM data (900), by the high-fan-out controls (1,776, of which
837 from the split), and by nets of 50 um and more at the placement's wire
estimate, which repair buffers two or three times each. Each drive-4
flip-flop that would take a buffer's place costs four times a buffer's
power, and the power goal leaves 0.25 mW.
