..
   ----------------------------------------------------------------------
   008_closure.rst
   Closure run: router markers, scan enable, ECO stage
   ----------------------------------------------------------------------

==========================
Run 008: closure
==========================

The layout of commit ``4dbdbf3`` was rebuilt by ``make final`` from the
committed scripts, and the whole sign-off command ran on it in both modes
with ``--record`` in 17 minutes. Its last line was::

    SIGNOFF PASS balloch_txas: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The own checks (``make checks fourstate``), their failing cases and the
closure reports passed on the same layout. The sign-off command refuses
``--release`` together with ``--record``, so the release bars are applied in
the release run, which compares its figures with the record written here.

1 Router markers at the notch pins
==================================

The router's report of run 006 held 1,228 markers, a short and an
end-of-line marker at each of the 614 pins on the two notch edges. Each
short box was 2 nm wide and centred on the notch edge (for ``mac0_tdata[0]``
from x = 162.919 to 162.921 um on M4), and each end-of-line box had no width
and lay on the edge itself, as long as the pin's width plus the
end-of-line reach (0.104 um on M4). The pins end exactly on the edge, so the
obstruction that they touched began at the edge. The flow's own obstruction
begins 0.08 um inside the notch, which is more than the 0.04 um end-of-line
reach and the 0.072 um that M4 to M7 need next to wide metal.

A layout built without that obstruction drew the same 1,228 markers. The
database then still held one obstruction on every layer, from the implants
to Pad, flush with the notch edges (from (162.920, 92.880) to the die's
corner): ``initialize_floorplan`` draws it for a polygonal die. With those
removed on the routing layers and the die kept as the L, the router's
report was clean, but the sign-off's routing check failed 4 of its 9
items, among them 267 spacing faults between wires and an obstruction on
M4 (6), M5 (144) and M6 (117), for example ``net88441`` on M4 at
(162.885, 94.572).
The sign-off reads the DEF's L die and draws the flush obstructions again,
and the router, which no longer saw them, had taken wires closer than
0.072 um to the notch edges.

The die is therefore the L's bounding box, as in the LEF abstract, and the
notch is closed on M1 to M9 and Pad only by the flow's own obstructions,
0.08 um off the notch edges. Neither tool then sees a flush obstruction,
the router's final report has no marker, and the route stage fails on any.
The core and its rows stay L-shaped, so nothing is placed in the notch, and
the floorplan keeps the notch corner in the database for the later stages,
the floorplan check and the abstract writer.

The MAC FIFOs abut the notch edges, so the abstract must let them reach
every pin from the notch side. The abstract writer covered every pin with
its obstruction. It now cuts the obstructions around each signal pin by
its layer's widest spacing (0.072 um on M4, M5 and M7, from the technology
LEF's spacing tables), and the abstract check gained an ``access`` finding:
each pin's shape ends on its edge, and no obstruction of its layer covers it
or stands closer than that spacing. On this layout:

.. code-block:: text

    PASS  access    lane0_in: 307 pins, 0 blocked
    PASS  access    lane1_in: 307 pins, 0 blocked
    PASS  access    lane0_out: 307 pins, 0 blocked
    PASS  access    lane1_out: 307 pins, 0 blocked
    PASS  access    north: 121 pins, 0 blocked

The case ``tests/cases/abstract_notch_pin_blocked.tcl`` adds an M4
obstruction 0.03 um from ``mac0_tvalid`` and makes the check fail with
``FAIL  access    lane0_out: 307 pins, 1 blocked``.

2 Scan enable timed
===================

``scan_en`` was held by case analysis in both modes. In ``shift`` it is now
an input of ``core_clk`` with the scan inputs' 2 ns budget of the 10 ns test
cycle, bounded towards the ``mgmt_clk`` chain by one test cycle from the
port with no hold relation, and ``scan_mode`` stays held. A first version
gave it input delays on both clocks; the register-port crossing bound of
1 ns then caught its pairing across the clocks, and 12,120 SE pins missed
setup by up to 2.0 ns at SS. What moved, against run 006:

=====================================  ===============  ===============
Figure                                 Run 006          Run 008
=====================================  ===============  ===============
Timed endpoints, all modes             51,243           63,363
Exceptions                             20               21
Excepted endpoints                     3,156            3,516
Setup slack, ``shift``, SS             +722.6 ps        +697.0 ps
Hold slack, ``shift``, FF              +11.4 ps         +15.9 ps
``scan_en`` setup, SS                  not timed        +7.29 ns
``scan_en`` hold, FF                   not timed        +29.5 ps
=====================================  ===============  ===============

The 12,120 new endpoints are the SE pins of the 12,099 scan flip-flops and
the test enables of the 21 SRAM clock gates. The 360 new excepted endpoints
are the SE pins of the ``mgmt_clk`` chain and its gates, under the bound
across the clocks. The worst ``shift`` setup path is still the register-port
crossing, and the worst ``scan_en`` paths run to the ``mgmt_clk`` chain
(setup) and to ``u_reg_core.sweep_addr[6]`` (hold).

3 ECO stage
===========

``flow/eco.tcl`` runs as stage ``9_eco`` between routing and fill. It
extracts the routed layout in a session of its own and writes the
parasitics, because a session that extracts drops the router's patches and
must not write the layout. A second session reads them, times SS and FF
with the grade derates, and where setup, hold, transition, capacitance or
fan-out fails it repairs them, legalizes only new and resized cells, takes
up the wires of the nets whose pins changed and routes those nets again.
Its report on this layout:

.. code-block:: text

                                     Before      After
    setup worst slow (ps)              76.7       76.7
    hold worst slow (ps)               40.6       40.6
    setup worst fast (ps)             316.7      316.7
    hold worst fast (ps)               16.3       16.3
    slew violations                       0          0
    capacitance violations                0          0
    fanout violations                     0          0

    cells added                           0
    cells removed                         0
    cells resized                         0

Nothing failed, so nothing changed. A trial on the routed layout of run 006
with margins of 65 ps for setup and 15 ps for hold, kept only for the
trial, resized one cell and 381 more for hold, added 1,264 hold buffers and
routed the 1,299 changed nets again in 4 s with no marker beyond the 1,228
at the notch pins that this run removes.

4 Worst paths by class
======================

``make closure-reports`` times the final layout one corner a session and
writes ``build/checks/closure/path_classes.txt``. The worst setup path of
each class at SS, with what limits it:

.. code-block:: text

    Class                         Slack  Arrival  Levels  Start -> end, limit
    ----------------------------------------------------------------------------------------------------------------------------------------------
    all paths                      76.2   1122.2      13  mac0_tready -> u_lane0.u_tx_slice.skid_data[87]
                                                          input delay 350 ps, wire of 164 um with 8 buffers 341 ps
    lane shifter and rewrite       95.3   1116.0      18  u_lane0.u_verdict_fifo.read_pointer[1] -> u_lane0.u_rewrite.beat_overflow
                                                          16 levels of logic 643 ps, wire of 92 um with 2 buffers 89 ps, capture clock 37 ps early
    MAC compare to verdict        233.7    987.0       9  u_lookup.g_mac_way[6].u_sram_mac.u_ram -> u_lookup.entry_mac_hit[6]
                                                          7 levels of logic 358 ps, SRAM clock-to-output 249 ps
    lookup read to verdict FIFO   338.5    870.9      11  u_lookup.l0_vd_valid -> u_lane0.u_verdict_fifo.entry_ctci[3][6]
                                                          wire of 39 um with 5 buffers 245 ps, 6 levels of logic 234 ps, capture clock 35 ps early
    counter read-add-write         92.5   1119.2      27  u_counters0.forward_bytes -> u_counters0.sum_bytes[36]
                                                          19 levels of logic 512 ps, wire of 123 um with 8 buffers 255 ps
    register crossing             689.2    278.4       4  u_reg_mgmt.req_addr[1] -> u_reg_core.take_addr[1]
                                                          wire of 61 um with 2 buffers 106 ps, clock-to-output 96 ps
    sch inputs                     86.1   1102.1      13  sch1_tvalid -> u_lane1.u_rx_slice.ready
                                                          input delay 400 ps, 10 levels of logic 281 ps
    sch outputs                   207.6    634.5       6  u_lane1.u_rx_slice.ready -> sch1_tready
                                                          output delay 400 ps, wire of 107 um with 4 buffers 177 ps
    mac inputs                     76.2   1122.2      13  mac0_tready -> u_lane0.u_tx_slice.skid_data[87]
                                                          input delay 350 ps, wire of 164 um with 8 buffers 341 ps
    mac outputs                   182.0    468.0      10  core_rst_n -> mac1_tvalid
                                                          wire of 311 um with 9 buffers 421 ps, output delay 350 ps
    reg inputs                   1478.6   2596.8      10  reg_req -> u_reg_mgmt.req_wdata[20]
                                                          input delay 2000 ps, wire of 141 um with 5 buffers 245 ps, fan-out up to 17
    reg outputs                  1529.2    588.8       7  u_reg_mgmt.reg_rdata[26] -> reg_rdata[26]
                                                          output delay 2000 ps, wire of 172 um with 6 buffers 310 ps

The worst hold path of each class at FF:

.. code-block:: text

    Class                        Slack  Arrival  Levels  Start -> end, limit
    -------------------------------------------------------------------------------------------------------------------------------------
    all paths                     16.2    127.4       2  reg_wdata[16] -> u_reg_mgmt.req_wdata[16]
                                                         data path 45 ps through 2 cells (1 buffer), input delay 0 ps, hold time 2 ps
    lane shifter and rewrite      19.8    213.3       1  u_lane1.u_hold.stage_data[7][9] -> u_lane1.u_rewrite.beat_data[9]
                                                         data path 54 ps through 1 cell, capture clock +18 ps, hold time 6 ps
    MAC compare to verdict        35.7    212.0       1  u_lookup.check_spoof_pass -> u_lookup.check_spoof_pass
                                                         data path 51 ps through 1 cell, capture clock +0 ps, hold time 6 ps
    lookup read to verdict FIFO   23.2    205.2       1  u_lookup.l1_vd_stci[1] -> u_lane1.u_verdict_fifo.entry_stci[0][1]
                                                         data path 43 ps through 1 cell, capture clock +4 ps, hold time 6 ps
    counter read-add-write        17.9    243.9       3  u_counters0.sum_bytes[38] -> u_counters0.g_bank[1].u_sram_counter.u_ram
                                                         data path 87 ps through 3 cells (1 buffer), capture clock +9 ps, hold time 50 ps
    register crossing                -        -       -  not timed, set_false_path -hold between the clocks
    sch inputs                    20.0    226.7       3  sch0_tdata[68] -> u_lane0.u_rx_slice.head_data[68]
                                                         data path 66 ps through 3 cells (2 buffers), input delay 0 ps, hold time 6 ps
    sch outputs                   70.2    262.4       4  u_lane0.u_rx_slice.ready -> sch0_tready
                                                         data path 103 ps through 4 cells (2 buffers), capture clock +23 ps
    mac inputs                    39.0    248.1       7  mac1_tready -> u_lane1.u_tx_slice.skid_data[167]
                                                         data path 88 ps through 7 cells (5 buffers), input delay 0 ps, hold time 6 ps
    mac outputs                   29.3    218.0       2  u_lane1.u_tx_slice.m_tdata[21] -> mac1_tdata[21]
                                                         data path 60 ps through 2 cells (1 buffer), capture clock +21 ps
    reg inputs                    16.2    127.4       2  reg_wdata[16] -> u_reg_mgmt.req_wdata[16]
                                                         data path 45 ps through 2 cells (1 buffer), input delay 0 ps, hold time 2 ps
    reg outputs                   79.0    177.8       4  u_reg_mgmt.reg_ack -> reg_ack
                                                         data path 96 ps through 4 cells (2 buffers), capture clock +7 ps

The worst path of the layout is the MAC ready of lane 0 into its output
slice's skid register: 350 ps of input budget, then 164 um of wire through
8 buffers (341 ps). The ready pin lies on the notch's vertical edge, and
its buffer tree spreads to the 307 skid registers of the slice along the
lane. The next step to gain on it would be a placement region for each
output slice in front of its pin segment, which shortens the ready tree
and the data wires into the pins alike. The sign-off's own worst setup
slack on this layout is +78.5 ps.

5 Test gaps
===========

The SRAM models now enrol by their instance path in a testbench package,
so that the bench finds each of them in the RTL, in the mutated netlist and
in the gate-level netlists alike, by text such as ``counters1.g_bank[0].``.
Through it the bench presets counter words and sees every SRAM clock edge.

- Counter carry and wrap. The last phase of ``+test=frames`` presets four
  VFs' counters 1 to 3 below 2^32 or 2^64 (byte counts up to 200 below),
  reads them back as ``COUNTER_LO`` and ``COUNTER_HI``, sends passed, spoof
  and tag frames through back to back, and reads them again against the
  reference model, failing if any count did not cross its boundary. In the
  sign-off's bench it printed ``counters carried and wrapped: 8 of 16 upper
  words read non-zero``. It can also run alone as ``+test=counter_wrap``.
  No formal proof of the 64-bit add was made, since the runs cross both
  boundaries in both adders and through the forwarding path.
- SRAM enables. The specification's section 2.12 now says when each SRAM
  is enabled and clocked. Every run fails on a clock edge with ``ce_in`` low
  outside scan shift, and on any SRAM enabled or clocked in a 64-cycle
  idle window at its end. The mutant draw of run 006 is unchanged, and
  mutants 11 and 17 (an enable and a clock gate held open) are now caught,
  as is mutant 14, which the sign-off had set aside before: 30 of 30.
- Each check was seen to fail once. ``make bench-fail-cases`` applies the
  three patches under ``tests/cases`` to a copy of the RTL:

  .. code-block:: text

      tests/cases/bench_counter_carry.patch: the check failed, as it must
        BENCH FAIL read of 0005 returned 00000000, model 00000001
      tests/cases/bench_sram_enable_stuck.patch: the check failed, as it must
        BENCH FAIL balloch_txas_tb.dut.u_lookup.g_mac_way[1].u_sram_mac.u_ram has ce_in 1 in an idle cycle
      tests/cases/bench_sram_gate_open.patch: the check failed, as it must
        BENCH FAIL balloch_txas_tb.dut.u_lookup.g_mac_way[3].u_sram_mac.u_ram got a clock edge with ce_in low at 20.500 ns

- The rewrite mutant. Mutant 95 of the control draw (``beat_valid`` stuck
  at 0 in ``emit_tail``) still survives, and no legal input reaches it. The
  mutant changes an output only in an unstalled cycle where both
  ``tail_pending`` and ``beat_valid`` are high. ``tail_pending`` is set only
  by the last beat of a passed frame that needs one beat more, and the
  input slice leaves the cycle after that beat empty (by its reservation,
  its registered ``tready`` or the start spacing of a one-beat frame). That
  empty cycle reaches the rewrite at the edge that sets ``tail_pending``,
  which assertion ``a_tail_reserved`` states. A bounded check of one lane
  with the lookup's verdict timing and legal framing (yosys-smtbmc with z3)
  found no violation in 35 cycles from reset; with the reservation removed
  it found a counterexample at cycle 29. An unbounded proof with abc pdr
  had not finished after 25 minutes, so this is an argument backed by a
  bounded check, not a proof, and the harness was not committed.

6 Repair buffers
================

``build/checks/closure/repair_buffers.txt`` breaks the 11,366 transition
repair buffers down by the net that they repair. The table and its
conclusion are in the specification, section 10. The lane classes hold
40% of them at 12 um mean distance, 64% serve nets that end within 50 um,
and 81% stand behind a flip-flop or a gate of drive 1 or 2, so the count
follows the drive strength at placement more than the floorplan. Nothing
was changed for this.

7 Figures
=========

The main figures of ``build/signoff/balloch_txas/report.json``, recorded in
``runs/signoff.csv``, are given below against run 006.

===================================  =====================  =====================
Figure                               Run 006                Run 008
===================================  =====================  =====================
Setup slack, func, SS                +77.8 ps               +78.5 ps
Hold slack, func, SS                 +33.1 ps               +39.7 ps
Hold slack, func and shift, FF       +11.4 ps               +15.9 ps
Clock latency, core_clk, SS          270.2 ps               279.0 ps
Clock skew                           10.7 ps                18.1 ps
Port skew                            4.6 ps                 11.1 ps
Static IR drop, worst rail           0.98% (6.8 mV)         0.97% (6.8 mV)
Power, workload                      100.1 mW               100.3 mW
Placed cells                         56,042                 56,722
Router markers (flow's router)       1,228                  0
Router violations (sign-off)         0                      0
drc markers judged                   0                      0
Mutants caught, all and control      28 of 30, 19 of 20     30 of 30, 19 of 20
Coverage, lines and branches         99.87%, 99.71%         99.87%, 99.71%
===================================  =====================  =====================

The clock latency and skews rose a little with the new placement after the
floorplan change (the outline, rows and macros are unchanged), and every
one stays inside its limit: the port skew against 50 ps on ``core_clk``,
the clock slew at the tree pins at 37.0 ps worst against 50 ps.

8 Not checked
=============

- drc ran the deck on 92 of the die's 456 windows of 10 um, as the
  sign-off draws them; the whole-die checks of run 006 were not repeated
  on this GDS.
- Paths through the SRAMs, the SRAM power and the IR drop rest on the
  typical-only SRAM views and the assumed 3 mW a macro, and are estimates.
- lvs takes the SRAMs as black boxes, and ASAP7 has no LVS deck, so the
  metal and vias were traced to the cells' pins and no device was
  extracted.
- Mutant 95 of the control draw survives (section 5).
