..
   ----------------------------------------------------------------------
   design_review.rst
   Plan review findings and what covers them
   ----------------------------------------------------------------------

============================
 Balloch-TXAS design review
============================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and
reported only the faults that they could show, and the plan was fixed for
each of them. The area, macro fit, pin counts, lane crossover, SRAM read and
counter-add timing, lookup slot rates and verdict FIFO depth were recomputed
and held.

The findings are given below. Rows R1 to R12 are those of the review, rows
C1 to C4 were found by a second reading of the plan, and rows L1 to L8 by
later tests and runs, each of which changed the design or the
specification. Rows E1 to E10 are the hazards that release 1.1's change
meets (specification, section 12): E1 to E4 were found by a review of the
change before it was made, and E5 to E10 while it was made. Rows N1 to
N13 are those of release 2.0's new layout: N1 to N7 were found by a review
of the change before it was made, and N8 to N13 by its trials. Rows G1 to
G13 are those of release 2.1's metal-only ECO: G1 to G4 were found by a
review of the change before it was made, and G5 to G13 while it was made.
Rows W1 to W14 are those of release 3.0, the four-way derivative in its
own outline: W1 to W5 were found by a review of the change before it was
made, W6 to W14 by its trials and checks (run 017), and W15 after its
release. Rows S1 to S16
are those of release 4.0, the 1.2 GHz speed grade: S1 to S5 were found
by a review of the change request before it was filed, and S6 to S16 by
a review of the planned RTL changes, worked through by a reviewer who had
only the specification and the plan, before the RTL was written. Rows B1
to B10 are those of releases 2.2, 3.1 and 4.1, which mend the register
bubble: B1 to B3 are the faults that the change mends, B4 to B9 were found
by a review of the change, worked through cycle by cycle and in proofs by
a reviewer who had only the requirements, the specification and the RTL
patches, and B10 by the first layout of release 4.1 (run 023).

====  ======================================  ========  ======================================  ==========================
#     Failing case                            Severity  Fix                                     Test or run
====  ======================================  ========  ======================================  ==========================
R1    The MAC holds ``mac*_tready`` low for   serious   ``mac*_tready`` drives the load         ``+test=backpressure``,
      one cycle. A registered copy of it                enables and skid select of the output   run 007 timing report
      acts one edge late, so the refused                slice through a buffer tree. The lane   from ``mac*_tready``
      beat is overwritten, or every beat is             behind the slice sees a registered
      held for two cycles.                              stall.
R2    Back-to-back 64-byte frames in          serious   The tag mode is kept in lane            ``+test=latency``
      insert-two mode leave as three beats              flip-flops and travels with the frame.
      each. If the lane stalls for every                The input slice holds ``sch*_tready``
      extra beat, later first beats leave 16            low for one cycle after the last beat,
      or 17 cycles after they enter, over               and the holding stages stall only for
      the limit of 13.                                  the MAC.
R3    ``reg_req`` stays high across           serious   The management side starts an access    ``+test=regtraffic``
      ``reg_ack`` into the next access. A               only from its own request register,
      handshake that waits for ``reg_req``              raised when ``reg_req`` is high and
      to fall never starts the second                   the returned acknowledge and busy are
      access.                                           low.
R4    Under full traffic a one-cycle input    minor     After 32 cycles of waiting, the access  ``+test=regtraffic``
      bubble can fall in the other lane's               asks the lane for a bubble, again
      phase. The frames behind it still fill            every 32 cycles; from releases 2.2,
      every slot of their lane, and a table             3.1 and 4.1 one bubble frees a slot in
      write or counter read waits without               either phase (row B2). The interface
      end.                                              specification states the worst-case
                                                        register latency.
R5    ``core_rst_n`` falls between edges      serious   ``sch*_tready`` and ``mac*_tvalid``     ``+test=reset_core``,
      while ``sch0_tvalid`` and                         are gated at the pin by                 ``+test=reset_mgmt``
      ``sch0_tready`` are high. The                     ``core_rst_n``, and ``reg_ack`` by
      synchronously reset ``tready``                    ``mgmt_rst_n``.
      flip-flop is still high at the next
      edge, and the scheduler retires a beat
      that the lane loses. ``mac*_tvalid``
      and ``reg_ack`` fail alike.
R6    A core reset arrives while a read       serious   The crossing data registers have no     ``+test=reset_ack``
      acknowledge crosses. The read data is             reset. A core-ready level crosses to
      cleared before the management side                the management side, and an
      captures it, and ``reg_ack`` returns 0            acknowledge counts only while it is
      or a mix of bits.                                 high. ``reg_rdata`` is registered at
                                                        the edge that raises ``reg_ack``.
R7    A management reset comes while a write  serious   The core copies the fields when it      ``+test=reset_mgmt``
      waits for a slot. The next write                  takes a request and returns a busy
      starts at once and takes the old                  level. A request whose level falls
      acknowledge, and it is never carried              before it is carried out is dropped.
      out.                                              After its reset the management side
                                                        waits for busy to read low.
R8    A two-beat frame followed by a          serious   Behind the input skid, frame starts     ``+test=onebeat``,
      one-beat frame ends two frames in                 and frame ends are kept at least two
      consecutive cycles. After a MAC stall             cycles apart. The rewrite takes a       RTL assertion in the
      the skid releases one-beat frames back            first beat only with a verdict at the   rewrite
      to back, and the verdict of the second            head of the verdict FIFO.
      comes after its first beat.
R9    An RVT ICGx4 drives an SRAM clock pin   minor     Each SRAM clock pin is driven by an     run 007 clock slew report
      of 25 fF with about 28 fF of wire, and            LVT gate of the ICGx8DC class, or by a  at every corner, all 21
      gives 106 ps of slew at SS, against               gate and a buffer, within about 20 um   SRAM clock pins
      the 50 ps limit. An RVT ICGx8DC gives             of the pin.
      55 ps and an LVT ICGx8DC 45 ps.
R10   A derate on the SRAM cells replaces     minor     The SRAM cells are derated by 1.144     run 007 timing report
      the global 1.092. A derate of 1.10                late and 0.90 early.                    through an SRAM read arc,
      alone drops the aging term and times                                                      about 249 ps
      the read arc at 218 x 1.10 = 240 ps in
      place of 249 ps.
R11   The plan placed macros along the north  minor     Pins stand in one segment per           floorplan check, macro
      edge, where the register port has its             interface, the north segment at the     boxes against every pin
      pins, and also kept every pin edge                northwest corner, and no macro stands   segment
      free of macros.                                   in front of a segment.
R12   The plan gave 570 ps to every stream    minor     The block specification, section 6.3,   run 007 timing report
      input and 620 ps to every output.                 gives the time inside the block and     for each port group at SS
      ``sch*_tready`` is an output on the               the structure of each port group.
      400 ps side, and ``mac*_tready`` an
      input with a large fan-out.
C1    A policy write lands while a frame of   serious   The verdict compares the travelling     ``+test=race``
      that VF is in flight. The frame                   mode with the mode in the entry that
      carries the old tag mode but reads the            it reads, and a mismatch is a tag and
      new entry, and is rewritten with the              EtherType drop (block specification,
      old mode and the new default tags.                sections 2.4 and 2.6).
C2    The plan cleared the whole core-ready   serious   Only one flip-flop is cleared           ``+test=reset_ack``,
      synchronizer with ``core_rst_n``, so              asynchronously, ahead of an ordinary    ``+test=reset_both``
      ready falls at any time inside the                two-stage synchronizer. The
      management domain. Two flip-flops that            acknowledge crosses in three stages,
      read it see the fall at different                 as many as the ready level.
      edges, and an acknowledge is counted
      while the request is also kept for
      after the sweep.
C3    The MAC stalls in the cycle after the   serious   The reservation is made at the output   ``+test=stall_reserve``
      last beat of an inserting frame. The              of the input skid and counts only
      bubble reserved for the carried bytes             unstalled lane cycles.
      passes during the stall, and the next
      frame leaves no cycle for them.
C4    The plan did not say which arriving     serious   The mode table of the block             ``+test=frames``
      tags each mode allows or which tag is             specification, section 2.3.
      inserted. A VF in insert-one mode                 Transparent mode sends untagged,
      could send a frame already tagged with            priority and C-tagged frames to the
      another VID and reach a VLAN that is              VLAN check, the insert modes pass only
      not its own.                                      untagged frames, and strip mode passes
                                                        untagged and priority frames.
L1    A 64-byte priority frame in strip       serious   The rewrite reads the 4 bytes that it   ``+test=latency``,
      mode took a reserved cycle after its              needs from the next holding stage, and  ``+test=stall_reserve``
      last beat, so it passed 2 beats in 3              no cycle is reserved for strip frames
      cycles, under one beat a cycle.                   (block specification, section 2.7).
L2    A read acknowledge that is already      minor     None in the design, because the         ``+test=reset_ack``
      crossing when ``core_rst_n`` falls                access was completed with correct
      still pulses ``reg_ack`` up to three              data. The specification, section 4.3,
      ``mgmt_clk`` cycles later, during the             states the three-cycle window.
      core reset.
L3    The placed 8-way MAC compare ran from   serious   Each way compares in its read cycle     run 002 and the placement
      one SA register along the 180 um row              against a comparand copy per facing     timing report
      of macros and missed 1000 ps by                   pair and registers one hit bit.
      21.5 ps.
L4    Synthesis built the scan bypass of the  serious   The bypass is written as an OR of the   sign-off ``crossings``
      reset synchronizer as a gate with a               synchronized reset and ``scan_mode``
      consensus term, so the raw reset                  with the raw reset.
      reached 1,382 registers in ``func``.
L5    ``mac*_tlast`` was unknown for six      minor     The output slice loads ``tlast`` only   four-state run
      cycles after a core reset, because the            with a beat.
      output slice loaded it while empty.
L6    The router drew a short and an          minor     The die is the L's bounding box, and    run 008 router report
      end-of-line marker at each of the 614             the floorplan closes the notch with     (no marker), sign-off
      notch pins: the obstruction that the              its own obstructions 0.08 um off the    ``routing``, abstract
      floorplan draws over the notch of an              edges. The abstract is cut around       check ``access``, case
      L-shaped die abuts each pin's end.                every signal pin by its layer's         ``abstract_notch_pin_
                                                        widest spacing.                         blocked``
L7    ``scan_en`` was held by case analysis   serious   The shift constraints time ``scan_en``  run 008, sign-off
      in both modes, so its tree to 12,099              as a signal of the core test clock      ``slack`` in ``shift``
      SE pins and the clock gates' test                 with a 2 ns budget, and across to the
      enables were timed in no mode.                    ``mgmt_clk`` chain by one test cycle.
L8    Counter carry and wrap were never       minor     None in the design. The bench presets   ``+test=frames`` (its
      exercised, and two mutants that hold              counters below both boundaries, and     last phase), run 008
      an SRAM enable or its clock gate open             the SRAM models check that no clock     mutants, ``make bench-
      survived, because they changed only               edge comes without ``ce_in`` and that   fail-cases``
      idle pins.                                        no SRAM is clocked when idle
                                                        (specification, section 2.12).
E1    The lock check passes a configuration   serious   The ECO configuration includes the      sign-off ``lock`` on the
      only if it includes the locked limits             locked limits file of its own name,     ECO configuration, in CI
      of its own name, so an ECO                        which includes the released limits
      configuration that includes the                   unchanged.
      released limits alone fails.
E2    MAC entries are write-only at the       serious   The bench checks the stored word in     ``+test=race`` (group-bit
      register port, so a bench that reads              the SRAM model, which reports each      phase), case ``bench_
      back a group-bit entry reads 0 and                write to the model registry, and reads  group_entry_not_stored``
      cannot see it stored unchanged.                   back STAGE1, whose bit 8 is SA bit 40.
E3    Flipping SA bit 40 flips bit 0 of the   serious   The bench writes a group entry where    ``+test=race`` (group-bit
      MAC index, so an entry that differs               an individual frame looks and an        phase), case ``bench_
      from the frame's SA only in the group             individual entry where a group frame    group_bit_not_compared``
      bit lies at another index. A test                 looks. A fault that replaces the bit-
      that writes it at its own index never             40 compare by NOT SA[40] must fail it.
      meets the frame and cannot fail.
E4    An incremental detailed route moves     minor     The bound on nets routed again is       run 010 ECO report, sign-
      more nets than the patch touches                  taken from the recorded trial: 12       off ``frozen`` and
      (neighbours and clock leaf wires), so             nets with changed pins and 3            ``goals``
      a bound of the changed nets alone                 neighbours, one a clock leaf net.
      fails.
E5    Synthesis built each way's hit from a   serious   The stage names, for each way, the pin  sign-off ``equiv`` and
      different gate (AO32 with its pins in             where ``fetch_valid`` enters the load   ``rtl`` on the ECO layout
      another order, or an AO21 behind an               product, and fails unless that pin
      AND3), so one rewiring rule for all               carries ``fetch_valid`` and its gate
      ways breaks some of them.                         feeds that way alone.
E6    Gating ``fetch_valid`` into both        serious   Only the load product gets the gated    sign-off ``equiv`` on the
      products of a hit's next-state gate               term, so the flip-flop loads 0 for a    ECO layout
      holds the old hit for a group SA, so              group SA.
      a group frame after an individual one
      from the same way passes.
E7    A runt whose SA bytes carry the group   minor     None in the design: the runt check      ``+test=race`` (group-bit
      bit could become a spoof drop if the              comes first (specification, section     phase)
      group rule were placed ahead of the               2.4).
      verdict order.
E8    The 1.0 reference netlist and the       minor     The patched copy is synthesized anew    sign-off ``equiv`` (ECO
      patched one differ in 273 cells,                  and serves only as the proof's          layout against the
      though the RTL differs in one term,               reference. The layout keeps its 1.0     patched netlist)
      because synthesis restructures.                   cells and adds four.
E9    The ECO stage's first timing            minor     The stage extracts for timing, as the   run 010 ECO report, sign-
      report, extracted in the session that             final stage does. Its figures then      off ``slack`` on the ECO
      routed without the timing mode, read              equal the final stage's and sign-       layout
      FF hold 22 ps worse (-5.9 ps) than                off's.
      the final stage (+16.3 ps).
E10   A group-bit phase that also passes on   serious   The patched bench and model run         case ``release_1_0``
      release 1.0's RTL shows nothing about             against release 1.0's RTL, and the      (``make eco1-bench-fail-
      the change.                                       group-bit phase must fail there.        cases``, in CI)
N1    Spare groups kept out of the pin        serious   Inside a strip in front of a pin        spare-cell check, flip-
      strips leave flip-flops of lane 0                 segment the groups stand behind the     flop reach (worst
      more than 25 um from a group, since               port buffers: only the first 4.5 um     23.3 um), run 013
      the west strip backs onto the policy              from the pin edge is kept free of
      SRAM and the notch strip onto the                 them.
      lane 0 counter banks.
N2    A spare flip-flop breaks the scan       serious   Spare flip-flops are scan flip-flops    floorplan and scan check
      swap, the stitch, the constraint                  made after the swap, with D, SI, SE     (49 apart, SE tied), scan
      check or the scan count: the swap                 and CLK tied low. The stitch leaves     shift through 16 chains,
      remakes every DFFHQN unplaced, the                spare cells out by name, the            constraint check's list of
      stitch stops on a clock driven by a               constraint check lists their tied       tied clocks, case
      tie cell, the check reports it                    clocks apart with the reason, and the   ``spares_flop_on_chain``
      unclocked, and the scan count finds               floorplan and scan check counts them
      it on no chain.                                   apart.
N3    A goal listed as open cannot give       serious   Every goal of the release is met, and   sign-off with
      SIGNOFF PASS with ``--release``.                  the pending list holds no row for the   ``--release``, run 013
                                                        release.
N4    The buffer classes that must stay       serious   The high-fan-out nets that miss after   closure report
      (SRAM data and nets over 100 um)                  sizing are split into clusters of 30    ``repair_buffers.txt``,
      already hold more than 3,000 buffers              fF, each behind one BUFx12f. The        runs 012 and 013
      unless the high-fan-out trees are                 3,000 target is still not met (6,220,
      rebuilt.                                          section 10).
N5    Buffers counted by their repair name    minor     The report also counts the buffers of   closure report's "in all"
      miss buffering moved into synthesis.              the release's synthesized netlist       line, and its case with
                                                        beyond release 1.1's, and the           one netlist only
                                                        high-fan-out split's buffers.
N6    Sizing in synthesis can push the        minor     Synthesis is release 1.1's, and all     floorplan and scan check,
      start utilization out of the                      sizing is done at placement.            start utilization 52.0%,
      floorplan check's band.                                                                   run 012 synthesis trial
N7    ``lvs`` judges nothing on a placed      minor     The spare cells went through ``lvs``    run 012, trial 1 sign-off
      trial, so spare cells tried there are             and ``frozen`` on the first routed
      not seen by it.                                   trial, and through ``equiv``, ``rtl``
                                                        and ``structure`` on the same run.
N8    Placement puts flip-flops at the        serious   Channel parts farther than 23 um from   spare-cell check,
      bottom of the macro channels, which               every group are closed to placement;    flip-flop reach, runs 012
      hold no group (60 flip-flops up to                the spots beside the SRAM clock pins    and 013
      44.7 um from one in trial 1).                     only to global placement.
N9    A hard blockage over a channel keeps    serious   The blockage is soft over a 6 by 1.5    run 012, trials 2 to 5
      the SRAM clock gates from their spots             um spot at each SRAM clock pin.
      beside the clock pins, and the tree
      stage stops.
N10   Flip-flops sized to drive 4 cost more   serious   Only the sizing at placement may pick   sign-off ``power`` and
      power than the buffers that they                  drive 4; the later stages keep to       ``goals``, runs 012 and
      save (trial 1 at 102.4 mW).                       drives 1 to 3.                          013
N11   Release 1.0's scan enable tree of       minor     The tree is built of BUFx8.             run 012, trial 2 clock
      BUFx4 missed the transition limit on                                                      tree stage
      all 512 leaves, and repair added a
      buffer to each.
N12   A hold margin of 10 ps leaves thin      minor     None beyond the ECO stage, which        sign-off ``slack``, run
      hold on the ``sch*`` input paths at               repairs at zero margin on the           013
      FF (+3.5 ps in trial 3).                          extracted layout.
N13   Design repair buffers nets that         minor     Sizing aims at 64 ps, and the sized     run 012 placement
      sizing brought within the limit,                  drivers are held during the first       experiments
      because it keeps a margin for                     repair.
      routing, and sizes weak drivers down
      again.
G1    Taking a spare flip-flop leaves the     serious   On release 2.1 the 25 um reach binds    spare-cell check on 2.1,
      flip-flops around its group farther               to the groups as places, which keep     reach figure (2 of 12,105
      than 25 um from an unused spare                   their gates. The reach to unused spare  flip-flops beyond 25 um,
      flip-flop, so a reach target on                   flip-flops is reported as a figure      worst 29.97 um), run 015
      unused flip-flops cannot hold.                    with its list, and is no target.
G2    The spare-cell check's failing cases    serious   The ECO stage writes the list of the    ``make eco2-checks-fail-
      spoil fixed cells (``spare_g0_nand2``,            cells that it used. The check reads     cases``, 14 cases,
      ``spare_g1_flop``, ``spare_g2_aoi22``,            it, holds every other spare to its      among them
      ``spare_g3_flop``) that the change may            tie, and its cases take their cells     ``spares_used_not_listed``,
      use, and a check that finds used                  from those still spare.                 run 015
      cells from the wiring passes a
      miswired spare.
G3    The interface row on a MAC write        serious   The row is restated: a VF with the      bench phase of release
      against a group-SA lookup (a spoof                bit set passes the spoof check on       2.1 in ``+test=race``
      drop on either side) is false for a               either side of the write.
      VF with the bit set.
G4    The order of a policy write against a   minor     The specification refers to the         bench phase of release
      lookup belongs to the interface's                 interface's row "Table write and a      2.1, bit set and cleared
      section 4, and a second statement in              lookup of the same entry" for the bit   between frames in
      the specification's section 2.9 could             as for the other policy bits.           mid-traffic
      disagree with it.
G5    The router moves the neighbours of the  serious   The changed nets are routed in a        ECO final stage's own
      nets that it routes, so an ECO route              scratch session that holds every        comparison (52,016 nets
      changes wires that the change does not            other net as special wiring, and only   equal), sign-off
      touch (three in release 1.1).                     their new wires are written into the    ``frozen``
                                                        patched layout.                         ``nets_rerouted`` 8
G6    A net that loses a pin loses all its    serious   Such a net is cut only where its wires  ``make eco2-layers``, run
      wires, and its old shapes above the               lie within M2 to M4: the hit tree is    014 trials
      change's layers then change masks                 cut on way 0's buffered hit, not at
      too (M5 to M7 in the first trial).                the select.
G7    Routing the clock leaf again on M2 to   serious   A net that only gains a pin keeps its   ``make eco2-leaf`` (skew
      M4 takes its M5 wires down, and a                 wires, and the router adds the          1.4 ps before, 1.7 ps
      rerouted leaf changes its skew.                   branch.                                 after at SS), run 014
G8    The spare tie nets are dont_touch,      minor     The ECO clears dont_touch on the tie    ECO patch stage
      and the database refuses to move a                net and the used cells, moves the
      pin off them.                                     pins, and sets it again on the net.
G9    The new register is a spare cell by     serious   None needed: ``equiv`` and ``rtl``      sign-off ``equiv``,
      name (``spare_g3_flop``), not the                 match it to the reference's             ``rtl``, ``gatesim``,
      reference's                                       register by function.                   run 014
      ``entry_spoof_check_off``.
G10   The floorplan and scan check counted    minor     Fill is left out of the placed          ``make eco2-floorplan``
      fill as placement on a final layout               utilization. Used spare flip-flops      (48 apart, 16 chains
      (92.4% against 62%) and every spare               count with the chains.                  whole)
      flip-flop as one off the chains.
G11   A flip-flop taken onto a chain          minor     The ECO writes the chain list with      scan shift simulation
      lengthens it, and the scan shift                  the flip-flop after its link, and the   on 2.1, 16 chains
      simulation reads the chain lengths                2.1 checks read that list.
      from the layout's list.
G12   DRC judges 92 of 456 windows in a       minor     The windows over the changed wires      ``make eco2-drc-cover``,
      draw, so the changed wires may lie in             are counted for the default draw and    run 015; ``make
      no judged window.                                 four more seeds, and a wire in none is  eco2-drc-clips``, run 020
                                                        listed as unchecked. The two windows
                                                        that 40 draws left unjudged get the
                                                        project's own check on clips.
G13   Cut at the hit tree's AND5 output,      serious   The cut goes only on a net that a       ECO final stage's design
      the weak AND5 drives 38 um to the                 buffer drives, and the final stage      rule check, sign-off
      spare AND2 and misses the transition              fails on a design rule miss on a        ``electrical``, run 014
      limit (91 ps against 80 ps at SS).                changed net.
W1    An own goal that is missed and listed   serious   Each goal of release 3.0 stands in its  sign-off of release 3.0
      under a colon in ``signoff/pending``              configuration with its derivation and   with ``--release``, run 018
      bars ``--release``.                               is met; none is listed as pending.
W2    CI routes no layout, so it has no       moderate  CI holds release 3.0's segments to      ``make ci`` (group 4),
      release 2.1 to compare pin segments               release 2.0's placed layout, whose      ``ways4-ci-floorplan``
      with.                                             ports, pin shapes and order the frozen
                                                        tables of 2.0 and 2.1 keep.
W3    The north row and lane 1's banks do     serious   VLAN ways 2 and 3 move to the south     floorplan stage's checks,
      not fit the new outline at release                edge; lane 1's banks form a facing      floorplan and scan check
      2.1's gaps.                                       pair of columns in the arm's southeast  ``macros``, run 017
                                                        corner (specification, section 7.4).
W4    Goals at release 2.1's figures would    serious   Cells, area and power goals are         sign-off ``goals``,
      pass a layout that adds more cells                release 2.0's additions and release     run 018
      and standard-cell power than release              2.1's figures less what the four ways
      2.0's methods do.                                 take.
W5    A changed thread count breaks the       moderate  The layout chains run side by side,     ``make release-hashes``,
      equal hashes of the earlier releases.             each stage at release 2.1's thread      run 018 against run 016
                                                        count (4 for synthesis, 8 for layout).
W6    A macro block's halo edge 0.024 um      moderate  Bank blocks and the north VLAN pair     placement drop report,
      above a rail keeps the M5 straps off              stand at least 0.06 um from every       sign-off ``ir``, run 017
      it: 2.1% VSS drop at placement.                   rail.
W7    Legalization put a counter flip-flop    serious   A spare group is added beside every     spare-cell check on 3.0,
      on an SRAM clock spot 26.8 um from                clock spot out of reach (six groups).   run 017 trial 2
      the nearest spare group.
W8    Hold repair at 10 ps past the checks    moderate  Hold repair aims 5 ps past the checks;  sign-off ``goals`` and
      made 3,150 hold buffers and missed                the ECO stage repairs the rest at zero  ``slack``, run 017 trial 3
      the cell goal by 128 cells.                       margin.
W9    The abstract check's samples fell       minor     Samples in a pin's opening are counted  abstract check, case
      into the pin openings on the notch's              apart; a hole away from the pins still  ``abstract_layer_hole``
      horizontal edge and called the L open.            fails.
W10   The clock slew check expected 21 SRAM   minor     The count is a variable, 17 for         clock slew check on 3.0
      clock pins.                                       release 3.0.
W11   The floorplan case of a macro facing    minor     The case takes 17 or 21 macros.         ``make ways4-floorplan-cases``
      back named 21 macros.
W12   The sign-off's ``pin_order`` sorts      serious   The floorplan and scan check compares   ``make ways4-floorplan``,
      pins to the nearest box edge and                  each segment by ports, edge of each     cases ``floorplan_segment_*``
      cannot compare segments across                    L and order with a reference DEF.
      outlines.
W13   Four ways may leave RTL lines that      minor     Coverage of the four-way copy needed    sign-off ``coverage`` and
      no test reaches, or mutants that no               no exclusion beyond the released one;   ``mutants`` on 3.0, run 018
      test kills.                                       mutants as listed in the README.
W14   Make runs side by side raced on the     moderate  Key files are written through a name    ``make ci``, ``make signoff``
      key files that they rewrite.                      of the writing shell's process.
W15   Release 3.0 is a new layout on every    moderate  Further draws of release 3.0's GDS,     ``make ways4-drc-more``,
      layer, and one drc draw judges 80 of              40 in all, and a record of the          run 020
      its 396 windows.                                  windows, spare groups and macro rows
                                                        that they judged.
S1    A second stage on the path from first   serious   No stage is added: every change of      ``+test=latency`` at 0.833
      beat in to first beat out puts a one-             release 4.0 keeps its cycle             ns, ``make speed-
      beat frame after a frame end at 14                (specification, section 12.7).          lockstep``
      cycles, which the bench fails.
S2    An input slice that takes the ready's   serious   The registered ready keeps              ``+test=onebeat``, ``make
      pin terms behind a flip-flop accepts a            ``s_tvalid``, ``s_tlast``,              speed-lockstep``
      beat a cycle early after a one-beat               ``s_tkeep[28]`` and ``s_tkeep[24]``
      frame.                                            from the pins, as the last multiplexer
                                                        after cofactors from registered state.
S3    A clock-gated output bank keeps         serious   ``mac*_tvalid`` and the skid's valid    ``+mac_reset_hold`` phase
      ``mac*_tvalid`` through a core reset              flag stay on the free clock with their  (``eco/speed/tb.patch``),
      while the MAC refuses.                            reset, and the output bank's gate is    case ``speed_bench_mac_res
                                                        held open in reset.                     et_valid``
S4    A split realignment leaves the stage-1  serious   Stage 1 sets the overflow from the      path classes, run 019;
      overflow path, the real worst rewrite             count's compares with 28 and 24 and     assertion ``a_beat_count``
      path, as it was.                                  the output count from two parallel
                                                        sums, each selected by the operation
                                                        last.
S5    Added flip-flops counted at their       minor     The area goal counts each added flip-   ``goals``, derivation in `
      synthesized size undercount the                   flop at SDFHx1's 0.365 um2.             `signoff/balloch_txas_spee
      layout's area by about 0.073 um2 each.                                                    d.toml``
S6    The input slice's slot pointers have    serious   Both pointers reset to slot 0 with the  ``make speed-lockstep``
      no reset, so after a core reset a                 valid flags.                            (resets while the skid
      stale beat of the cut frame, or the                                                       holds a beat)
      new beats out of order, can leave.
S7    Slot load enables from ``s_tvalid``     moderate  A slot loads when ready is high and     path classes, run 019
      put the pin on about 615 enables a                the write pointer names it, from
      lane, with 403 ps inside the block.               registers alone; ``s_tvalid`` drives
                                                        only the valid flags, the write
                                                        pointer and the ready.
S8    The head's read-pointer select lands    moderate  The tag mode is looked up for each      path classes, run 019
      on the tag mode lookup and the release            slot from its own ``tuser`` and
      logic, unbudgeted.                                selected last.
S9    A clock gate's enable has less time     moderate  The enable slack at each gate is        run 019, final timing
      than a flip-flop enable, since the                reported; the gates' enables come from
      gate's clock pin is ahead of its                  ``mac*_tready`` through two gates at
      leaves.                                           most.
S10   Synthesis may merge the duplicate       moderate  Synthesis keeps every register          synthesized netlist, run
      stall register with the skid's valid              (register policy keep); the netlist     019
      flag.                                             holds both.
S11   The counters and the ``mac*`` outputs   moderate  The counter add selects the upper 48    path classes and
      stay under the +42 ps goal with no                bits by the low 16 bits' carry; the     ``goals``, run 019
      change.                                           output paths are judged after routing.
S12   The measurements used release 2.1, not  minor     None needed: the speed grade is         --
      release 3.0, as the base.                         release 2.1's function in release
                                                        2.0's footprint, as its change request
                                                        gives.
S13   The claims of unchanged behaviour,      moderate  Both RTL copies run in lockstep on      ``make speed-lockstep``
      cycle for cycle, have no check beyond             random traffic with resets, and every   and its case,
      the bench; the overflow rule holds                port is compared in every cycle; a      ``a_beat_count``,
      only for counts up to 32.                         beat's count is asserted to be at most  ``make speed-rx-proof``
                                                        32. Each changed unit is proved equal   and ``make speed-unit-
                                                        to release 2.1's: the input and output  proofs``, each with its
                                                        slices within beats, the counters, and  case, run 022
                                                        the rewrite for counts up to 32.
S14   A check of ``mac*_tvalid`` at the       minor     The bench phase also samples            ``+mac_reset_hold`` phase
      clock edges alone is weaker than the              ``mac*_tvalid`` right after
      pin gating that the interface states.             ``core_rst_n`` falls.
S15   The new gates' output nets are clock    moderate  The gated nets take the clock layers;   clock layer and clock slew
      wiring above the leaves, and an enable            the enables have no scan-mode term,     checks, scan shift, on 4.0
      held off in scan mode would stop                  and the test enable is ``scan_en``.
      capture in about 1,150 flip-flops.
S16   The specification still gives 1 GHz     minor     Sections 2.7, 6 and 12.7 give release   --
      figures, 610 load enables and 21                  4.0's figures.
      gates.
B1    A register bubble holds a first beat    serious   The bubble binds only at a frame        bubble phase of the
      that the skid has already accepted:               boundary with the skid empty and        stall_reserve run, case
      with both lanes full of one-beat                  refuses the next frame through          release_2_1, run 023
      frames, a one-beat frame that waits               ``sch*_tready``; no beat of a started
      one cycle for its end spacing when the            frame is held (specification, section
      bubble request comes leaves 14 cycles             2.7). Releases 2.2, 3.1 and 4.1.
      after its first beat was accepted.
B2    A bubble whose first held cycle is the  moderate  The bound bubble adds two unstalled     sign-off bench, regtraffic
      idle cycle after a one-beat frame                 cycles to the start and end spacing of  and bubble phase register
      moves the lane's stream by one cycle,             the next frame, so two starts and two   bounds, run 023
      which in one phase frees no lookup                ends are at least four cycles apart.
      slot and no counter read slot.
B3    Release 4.0's Liberty models bound the  minor     The views take both reset bounds from   views of 4.1, run 023
      release of core_rst_n at 1 ns against             the release's own functional
      mgmt_clk, 167 ps looser than its 833              constraints and stop when one is
      ps constraints.                                   missing.
B4    The patched slice uses $rose in an      serious   The assertion compares with $past.      make rel41-rx-proof, make
      assertion, which the formal flow's                                                        rel41-tail-proof, run 023
      reader rejects, so the proofs of
      release 4.1 cannot run.
B5    The tail proof's seeded fault names     serious   A case of its own removes the           make rel41-tail-proof-
      the old bubble counter and no longer              reservation from the new hold term.     fail-case, run 023
      applies to release 4.1's slice.
B6    A one-beat frame after a longer frame   minor     The specification states that no beat   bench latency checks,
      waits one cycle in the skid behind a              of a started frame is held and that     bubble phase, run 023
      bound bubble, so the statement that a             the one-cycle wait is the end
      bubble holds no accepted beat is                  spacing's; the latency stays at most
      false.                                            12.
B7    After a last beat that reserves a       minor     The specification gives at most two     regtraffic's lost-beat
      cycle a bubble costs one input cycle,             input cycles.                           check, run 023
      not two.
B8    A bubble request is not withdrawn when  minor     The specification states it; no limit   regtraffic's lost-beat
      its access completes in a slot that               is affected.                            check, run 023
      traffic left free, so it can bind
      later and cost two cycles for no
      access.
B9    The interface's 'about 8 more cycles'   minor     The interface gives a free lookup slot  register latency bounds of
      cannot be checked, and the counter                within 4 and a counter read slot        the bench, run 023
      read slot comes later than the lookup             within 14 core_clk cycles of the
      slot.                                             bubble request.
B10   At 833 ps the bubble's refusal taken    moderate  Release 4.1 takes the refusal from      make rel41-rx-proof, sign-
      from the pop and the next-cycle count             registers alone, proved equal at the    off goals, run 023
      deepened the ready path, and the                  ports to release 2.2's slice.
      layout's repair took 1,823 cells over
      the goal.
====  ======================================  ========  ======================================  ==========================

The last column names the run or report that covers each row. Whether each
of them has run and passed is kept in the status list of the README.
