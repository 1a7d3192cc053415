Limequat-SRT design review
==========================

The plan was reviewed before design work against the requirements, by
reviewers who had no part in it, and a second set of cases was raised later
from the plan and the requirements alone. Each row gives the failing case,
its severity, the fix now in the specification or the reason for none, and the
test or run that covers it. A row marked open names the work that will cover
it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With both spare stages used, the first-pass update steers the read 14
       cycles after it, over the fixed 13.
     - serious
     - One spare stage. The loop is 12 cycles, at most 13, from the read
       pointer register back to itself, and the correction from pair ``j``
       steers pair ``j + 12``.
     - Loop-latency assertion in ``first_pass``; the bench's exact
       comparison with the model, whose output depends on the 12-pair delay.
   * - R2
     - The sector_cycles bound follows the ADC's rate, so a core that
       sustains 1.8 samples a cycle still passes.
     - serious
     - Second figure burst_rate, beats per 1,000 cycles while the second pass
       works off a backlog, at least 990.
     - Bench run ``backpressure``; the EQ_TAPS 3 and 6 comparison script.
   * - R3
     - A length that is not a multiple of 64 leaves the last phase word (and
       the last window word) incomplete, and the sector never ends.
     - serious
     - The last phase word is padded with the last point and written, and
       the writer writes its last partial word. Lengths are even, 64 to
       65,536.
     - Bench run ``lengths`` (cases ``short64``, ``odd_aligned_1002``,
       ``odd_aligned_1000``).
   * - R4
     - An 8-entry capture FIFO is one entry deeper than the pointer round
       trip, so one more synchronizer stage would overflow a healthy stream.
     - minor
     - 16 entries and two-stage synchronizers. The worst occupancy at full
       drain (7 entries) is stated in the specification.
     - Bench run ``workload`` (no overflow at full rate); run ``overflow``
       for the slow-drain case.
   * - R5
     - One reset alone leaves the FIFO's Gray pointers inconsistent, so the
       core reads stale entries.
     - serious
     - Both FIFO sides, the overflow flag and the capture arm reset on
       either reset, through one synchronizer on each clock. The core aborts
       an active sector.
     - Bench runs ``reset_core`` and ``reset_adc``.
   * - R6
     - A decision load broken by a core reset completes a transfer into
       reset and loads shifted words.
     - serious
     - ``dec_ready`` is gated by the synchronized reset. A core reset clears
       the loaded marks, and a start with an unloaded array is refused.
     - Bench run ``reset_core`` (load interrupted, start refused, reload and
       exact sector).
   * - R7
     - An odd sector length does not fit two-sample beats.
     - minor
     - Lengths are even only, any other start gets ERROR.
     - Bench runs ``registers`` and ``lengths``.
   * - R8
     - A core reset ends the detector output without ``det_last``.
     - minor
     - Stated as the one exception to the valid/ready rule. The integration
       notes make the detector treat ``core_rst_n`` as the end of a sector.
     - Bench run ``reset_core``.
   * - R9
     - A late offset does not fit under the 350 ps cap after a 300 ps tree
       and a root gate.
     - serious
     - Tree to unscheduled flops budgeted at 300 ps with the root gate. Early
       offsets preferred, late ones only within 350 ps.
     - The insertion and offset script on the routed design. Run F3's
       tree, balanced by the tree builder, reached 412.6 ps at SS; run F6's
       own structure reaches 308.5 ps at SS, 244.4 ps at TT and 214.1 ps
       at FF, with no late offset. Met in F6.
   * - R10
     - Port registers were bounded only by the 80 ps skew, but sign-off holds
       them within 30 ps of the mean.
     - serious
     - Every port register within 30 ps of its clock's mean arrival at every
       corner, and no offset on port registers.
     - The skew script and sign-off's clock check. Open: core_clk port
       registers lie up to 32.7 ps from the mean in F3 and 72.4 ps in F6
       at SS, on leaves that the clock-tree stage did not hang (row L2).
   * - R11
     - Point feeds at a 40 um pitch exceed 3% IR drop over the macros.
     - serious
     - Each bump feeds about 16 um of its rail's M9 strap on a 40 um pitch.
     - Sign-off's IR check with those sources. F3 read 4.93% on VDD at
       the old macro power; F6, with each memory's own M5 straps and M7 at
       5.4 um, reads 2.48% on VDD and 1.85% on VSS at the specification's
       macro power in a trial configuration, because the project's run
       stops on the locked limits' macro power of zero. Met on that
       figure.
   * - R12
     - The tap store cannot face north, and cannot share columns with a
       decision macro.
     - minor
     - Pins west or east toward the register file, in columns clear of the
       decision arrays.
     - Floorplan check in CI.
   * - R13
     - An 84 um macro is 311.1 rows, so on the row grid it is neither flush
       with the north edge nor 14 um from it.
     - minor
     - Flush means less than one row from the edge, with the sliver
       blocked.
     - Floorplan check in CI; sign-off's tap rule.
   * - R14
     - The hold hazard is at the macro inputs: each of up to 1,534 inputs
       needs about 22 ps at FF, and a late macro clock adds to it.
     - minor
     - Macro clock pins take only early or zero offsets.
     - Hold at FF in both modes and the hold-buffer area script: hold met
       in F3 and F6, hold buffers 3.26% and 2.86% of cell area. Met.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With a positive drift the last output needs samples beyond the
       sector, which are never captured, so the sector hangs. Even zero drift
       needs sample ``L + 1``.
     - serious
     - The capture takes ``C = L + 40`` samples per reader, covering the
       offset range of 32 samples and the filter reach. The largest index
       read is ``L + 32``.
     - Bench run ``workload`` (+500 ppm, offset about +18.5 samples at the
       end) and case ``drift_negative``.
   * - S2
     - The combined capture reset asserts asynchronously into core logic
       that keeps running through an ADC reset, so the writer and the
       sequencer can see it in different cycles.
     - serious
     - On the core side the combined reset passes through two more
       ``core_clk`` stages and asserts synchronously. Only that output
       resets the FIFO read side and raises the abort.
     - Bench run ``reset_adc``; the crossings check. RTL simulation cannot
       show the metastable case, so the structure is held by the
       synchronizer scheme in the crossing list.
   * - S3
     - A start during a decision reload is accepted and runs on a mix of old
       and new decisions.
     - serious
     - The first word of a load clears the array's loaded mark, and the
       start checks the marks and word counts in ``core_clk`` before it is
       answered.
     - Bench run ``decisions``.
   * - S4
     - The end-of-sector write-back restores fields that software wrote to
       the same entry during the sector.
     - serious
     - The write-back reads the entry again, replaces only the interference
       field and writes it, with AHB access held off in between.
     - Bench run ``registers`` (write-back merge).
   * - S5
     - Nothing ties the first captured sample to bit 0 of the sector.
     - serious
     - ``adc_valid`` rises with sample 0 and stays high through the capture.
       If it is already high when the arm takes effect, the sector aborts with
       a late-start cause, and a gap aborts it with a capture-gap cause.
     - Bench run ``capture_faults``.
   * - S6
     - When a pass stalls, the feedback delay in samples depends on where
       the gaps fall, so results depend on the phase of two asynchronous
       clocks.
     - serious
     - Each feedback loop (timing loop and LMS) advances with one common
       enable only when a pair advances. The delays are 12 pairs and 4 pairs,
       and the pipelines flush at sector end.
     - Every bench run compares exactly with the model under random input
       gaps and ``det_ready`` stalls.

Clock structure and reset review
--------------------------------

The core_clk structure of trials C7 to C13 and run F6 was read against the
requirements and the specification by a reviewer who had no part in it,
with its own measurements on the trials' databases (estimated parasitics,
before repair). The core reset's assertion was reviewed the same way,
against the RTL. Figures are at SS unless a corner is named.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - ``core_reset`` rises at any point of the cycle, so one edge can find
       some flops of a register reset and others not. On the edge where a
       TAPCMD access moves the tap store from IDLE to HOST, a split leaves
       it in MERGE, and the next edge writes another entry's contents into
       the sequencer's entry without any error.
     - serious
     - The units and the gate enables take ``core_reset`` one plain
       ``core_clk`` stage after the synchronizer, released with it, so it
       changes only just after an edge. ``core_rst_n`` must stay low for
       one period.
     - Reset phase bench (``make reset-phase``), which fails on the RTL of
       run F6 (7 entries overwritten) and passes with the fix; its bad case
       puts the old reset back. The fix changes the RTL after F6, so no
       layout has it yet.
   * - L2
     - Flops on leaf nets where the tree builder put a dummy load are never
       hung, and arrive 60 ps before the gated flops. The worst setup path
       after the tree in F6 (-78.7 ps) captures on one.
     - serious
     - The tree is built with ``-dont_use_dummy_load``.
     - Trial C14: setup after the tree -21.4 ps against F6's -78.7 ps, and
       the earliest flop at 231.2 ps against 212.2 ps.
   * - L3
     - The hang target included adc_clk and hclk flops, 20 ps below the
       core_clk gated mean.
     - serious
     - The target is the mean of the core_clk flops below a bank gate.
     - Trial C15: target 293.1 ps against 277.1 ps.
   * - L4
     - The window memories' shared schedule driver carries 217 fF, with
       249 ps of clock slew at the pins, and the window offset fails at TT
       and FF.
     - serious
     - The shared driver feeds one buffer beside each memory, which drives
       that memory's two pins.
     - Trial C15; sign-off's clocks check on the next full run.
   * - L5
     - Gated flops alone spread over 73.5 ps, since the gate copies sit at
       different depths of their trunk's tree, and the schedule is tuned at
       SS only, so offsets drift 11 to 25 ps toward zero at FF.
     - serious
     - Each gate copy takes at most 16 flops and drives them directly,
       every trunk gets the same levels of buffers grouped by place, a
       balancing step evens out the branches, and macro offsets are scored
       at SS and FF (commits ``6d6ae76`` to ``bde76dd``, after release 1.0).
     - Trials C17 and C18 on F8's placement: skew 57.8 / 47.4 / 42.7 ps and
       port registers within 24.2 ps at SS / TT / FF, every offset within
       20 ps, setup -21.6 ps after the tree and -38.2 ps at global route,
       against F8's -72.2 and -67.3 ps (estimates). Run F10 (with row L11).
   * - L6
     - The clean-up after hanging removed every buffer without a load,
       including the tree builder's dummy loads and one signal buffer.
     - serious
     - Only tree buffers that the hanging emptied are removed.
     - Trial C15 (60 tree buffers removed, no other cell).
   * - L7
     - Gate copies raise the clock power of the branches that run between
       sectors, by 1.05 mW at TT with the ungated bank gates open.
     - serious
     - Gates on the ungated, adc_clk and hclk branches are no longer
       copied (commit ``d7f76c7``, after release 1.0).
     - Trial C18: between sectors 17 buffers and 5 gates of the ungated
       branch keep toggling, against 32 and 35 in F8. Run F10: idle power
       4.1% of full load from simulation of the final netlist.
   * - L8
     - A schedule miss at the clock-tree stage passes silently.
     - minor
     - The stage stops when a macro clock group lies more than 20 ps from
       its scheduled arrival. The rounds that choose the tree nets keep the
       round with the smallest worst error, since a correction can
       overshoot.
     - Trial C15 (worst 14.1 ps). Run F7 stopped here when its third round
       overshot to 23.5 ps after 11.8 ps in the second; F8, on the same
       placement, kept the second round.
   * - L9
     - Global routing read the database from before the scan-chain hold
       repair, so the shift-mode hold buffers of that step were lost and
       left to the ECO.
     - minor
     - Global routing reads the scan hold database.
     - Trial C15.
   * - L10
     - The ECO sessions read the constraints before the round's SPEF, so
       the port budgets took their reference register from unextracted
       timing. In F8's first round the hold session saw -3.4 ps where the
       round's checks found -10.2 ps at FF on the decision inputs, and 124
       endpoints stayed unrepaired.
     - serious
     - The sessions read the SPEF before and after the constraints, as the
       checks do. On F8's round-1 database such a session gives -10.27 ps.
     - Run F8 from its ECO stage on (``6f7d601``).
   * - L11
     - The hanging step chose tree nets by arrival alone, up to 190 um from
       the hung buffer and with up to eleven loads. On C18's routed design
       19 clock inputs exceed 60 ps of slew at TT, up to 200 ps at the
       ungated branch's leaves and 94 ps at the decision memories' buffers.
     - serious
     - A hung buffer takes only nets below ten loads and reaches a net
       further than 60 um through a chain of repeaters, whose delay the
       choice counts. The decision memories share one driver (commit
       ``551ecc0``).
     - Trial C21 (worst clock slew 69.9 ps at TT, estimate); run F10.
   * - L12
     - The ECO setup session repaired to zero slack on estimates with the
       changed nets unrouted, and each extraction came out about 2 ps worse,
       so F10's first two rounds ended at -1.0 and -0.9 ps on one endpoint.
     - minor
     - The session repairs to a 5 ps margin (commit ``71b1ff7``).
     - Run F10 from its ECO stage on.
   * - L13
     - A clean rebuild of release 1.1 on another machine stopped in its
       first ECO round: the detailed router found no access point for a
       pin (DRT-1231) on a net the round had not touched.
     - serious
     - A round that stops so is run again from its start with the named
       cells and their neighbours within 2 um kept in place, up to three
       times (commit ``16938d1``), and a third round is allowed (commit
       ``dab2225``).
     - The retry against a stub router; a round on F10's database with 18
       cells kept (none moved); run R12.
   * - L14
     - Two clean builds of one commit at one thread count part at the
       second global route of the global-route stage (3 vias of 519,742),
       so a recorded run is not rebuilt exactly.
     - minor
     - The second route runs in a session of its own (commit ``239d818``).
     - Two builds of the split stage, byte-identical (``runs/l2_rebuild.rst``).
   * - L15
     - The Liberty models carry the latest clock-to-output alone, so a top
       is optimistic for hold by up to 144.9 ps at SS, and the input arcs
       ignore the block's derates (25.8 ps optimistic at SS).
     - serious
     - A late and an early model for each corner and mode, with every arc
       measured from the block's derated timing, and a comparison of every
       signal port that fails beyond 1.0 ps optimistic.
     - ``make final`` on run R12; the bad case
       ``models_early_output_late``.
   * - L16
     - The abstract leaves M8 and M9 open between the supply shapes, so a
       chip router could run signals over the block's power mesh.
     - serious
     - M8 is obstructed over the whole outline and M9 outside the supply
       pins, and the abstract check holds both (commits ``b7303c4`` and
       ``d10d1ca``).
     - ``make check-abstract`` on run R12; three bad cases.
   * - L17
     - The first unit gate drives 94 um of trunk wire, and the trunk
       buffer's input sees 62.6 ps of clock slew at TT, over 60.
     - minor
     - ICGx8DC unit gates (trial C23, commit ``fb64d8d``); the clock check
       reads every clock input, not only the sinks.
     - Trial C23 (53.2 ps, estimate); ``make clock-skew-typical`` on run R13
       (59.3 ps at TT, 0 of 8,456 clock inputs over 60).
   * - L18
     - The decision memories hang on their unit gate's trunk net, the
       earliest point that the schedule may take, and still arrive 17.2 ps
       late at FF in the clock-tree stage's estimate. Routing and the ECO
       add 5.0 ps, so the routed offset misses the specification's 20 ps at
       FF (-17.8 ps against -40 ps). The schedule's bound equals that
       tolerance and leaves nothing for routing.
     - serious
     - The decision memories are planned at -30 ps, which the earliest
       point of their branch gives within 20 ps at every corner, and hold
       at their inputs is repaired against the clock as built (commit
       ``9310c74``). The tree is unchanged.
     - ``make clock-skew-fast`` on run R15: -17.8 ps against -30 ps, off
       by 12.2 ps (R13 failed against -40 ps).

Release 1.3 change review
-------------------------

The fault interrupt of release 1.3 and its ECO plan were read against the
interface manual and the specification by a reviewer who had no part in
them, with a short simulation of the patched register file and sign-off's
crossings and frozen checks on the first ECO database (trial E1). The
testbench's authors raised rows H5 and H6.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - H1
     - The ECO removes the 18 cells of the old ``irq`` and ``hrdata[1]``
       logic, which the frozen placement counts, but the configuration
       excepted only the two new flops. The frozen check failed with
       18 removed cells.
     - minor
     - The removed cells are listed under the exceptions, with their
       reason.
     - Sign-off's frozen check on trial E1.
   * - H2
     - The new FAULT flop on ``hclk`` reads bits 2 and 1 of the host
       bridge's status cause, which is on ``core_clk``, and the qualified
       crossing of the cause did not name it. The crossings check failed
       with two crossings without an entry.
     - minor
     - The flop is added to the crossing's destinations in the release 1.3
       configuration. It takes the cause on the synchronized status toggle,
       as the cause register does.
     - Sign-off's crossings check on trial E1.
   * - H3
     - An overflow in RUN records cause 2, and the sequencer goes to FLUSH.
       An ``hresetn`` pulse while the closing beat is held back leaves the
       cause at 2, and IRQ_STATUS reads 0x3 afterwards. The specification
       said that ``hresetn`` aborts an active sector with cause 7.
     - minor
     - The specification and the interface manual now say that
       ``hresetn`` and ``adc_rst_n`` abort a sector only in LOAD, ARM or
       RUN, and that a later reset leaves the recorded cause, which FAULT
       follows. The RTL is unchanged from release 1.2 there.
     - The ``registers`` run of the release 1.3 bench: ``hresetn`` with
       the closing beat held in FLUSH after a late start and after an
       overflow, each expecting its own cause and IRQ_STATUS 0x3.
   * - H4
     - A sector with write-back takes its last beat and enters WRITEBACK.
       An ADC reset there ends the sector with cause 0 and IRQ_STATUS 0x1,
       while the interface manual said that an ADC reset ends an active
       sector with cause 3 and sets both bits.
     - minor
     - As H3.
     - The ``registers`` run of the release 1.3 bench: ``adc_rst_n`` 0 to 3
       cycles after the last beat of a write-back sector, expecting cause 0,
       IRQ_STATUS 0x1 and the merged taps.
   * - H5
     - A status with cause 2 to 5 that is still crossing to ``hclk`` when
       the core reset asserts is dropped, and the sector ends with cause 6
       without FAULT. The documents did not say so.
     - note
     - The interface manual says so. The behaviour is release 1.2's, where
       STATUS.CAUSE shows 6 in the same case.
     - Documents only.

   * - H6
     - A write-back sector's status reaches ``hclk`` in the cycle that
       ``hresetn`` asserts. The register file sets DONE, the reset clears
       it, and the status is taken again once the AHB side is out of
       reset, so the sector's end is signalled before and after the reset.
       One ``hclk`` edge of 40 swept gave this. The documents did not say
       what ``hresetn`` does to a status on its way. The status is sent
       again only when ``hresetn`` reaches the host bridge before the
       register file's acknowledge has crossed back to ``core_clk``, and a
       later ``hresetn`` in the same cycle clears it for good.
     - note
     - The interface manual says that a status that the register file
       takes in the ``hclk`` cycle in which ``hresetn`` asserts can be
       reported again after the reset, and that one taken earlier is
       cleared. The behaviour is release 1.2's.
     - A sweep of ``hresetn`` over 40 edges after the last beat, run once
       on a scratch copy of the bench and not kept, because it asserts
       nothing that the documents fix.

The reviewer also worked these cases through and found them correct: every
cause 0 to 7, a clear meeting a set of either bit at one edge, a write of 1
to both bits, a status that waits for a held CMD write, each reset alone,
the reset values and the read-back of both registers, and the endpoint list
of the ECO. It notes that the ECO's repair rounds lock no release cell, so
a repair round would move release cells and fail the frozen placement. No
round was needed in trial E1.

Release 1.4 spare cell review
-----------------------------

The spare cell plan of release 1.4 (the specification, Floorplan sizes,
Spare cells) was read against the requirements and the specification alone
by a reviewer who had no part in it, working concrete metal-only changes
through the plan's first form: 40 clusters of 23 cells within half a pitch of
their grid points, with tie-low cells only. Rows S2, S5 and S8 changed the
plan before the release run, and the table gives the plan as built.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - A spare flop hooked to "the nearest leaf" can land behind a bank gate
       that is closed between sectors, so a sequencer status bit misses its
       update in REPORT and IDLE, or on a memory's clock driver, whose
       scheduled offset it then takes and whose achieved offset its load
       moves. A leaf at its full load gets one more, and no cell can be
       resized in a metal-only change.
     - serious
     - The hookup rule is stated: a leaf of the flop's own clock, behind a
       gate whose enable covers every cycle in which the flop loads (the
       ungated branch for sequencer, handshake and synchronizer bits),
       never a memory's clock driver or an offset buffer.
     - None yet: no metal-only change has been tried on the release
       database.
   * - S2
     - The claim that one cluster holds a change of release 1.3's size was
       not shown. With two AO22, one AOI22 and six NAND2 and NOR2 a cluster
       falls short of the change's hold mux, ``irq`` term, read terms and
       set and clear logic.
     - serious
     - The change was mapped by hand onto existing decodes: two flops, one
       XOR, two AO22, one AOI22, one AOI21, three or four NAND2, two NOR2 and
       three inverters. Each cluster now has three AO22 and two AOI22, and
       a change of that size fits one cluster. An 8-bit register word takes
       four clusters.
     - The floorplan check's count by kind on run R17's final database.
       The mapping is by hand, not a trial change.
   * - S3
     - Leaving spares out by name also leaves out a spare that a change has
       taken, so a used flop whose clock was forgotten, or that is in no
       chain, would pass the clock and scan checks.
     - serious
     - The clock check and the floorplan check's scan items leave out a
       spare flop only while its clock is on a spare tie net. A change that
       takes spares writes the map from its RTL registers to spare names for
       equivalence.
     - The clock check at SS, TT and FF and the floorplan check on run R17.
   * - S4
     - Nothing showed that the spares survive the repairs, the clock tree and
       the ECO rounds, or that CI sees them. The text counted 23 cells a
       cluster and the table 26 with the tie cells.
     - serious
     - The floorplan check counts the spares by kind and cluster, their
       ties, open outputs and dont_touch on every final database, and CI's
       floorplan check runs on the placed database, where the placement
       stage has made them. The plan counts 26 spare cells and three tie-low
       cells a cluster.
     - The floorplan check on run R17's final database and in CI; its bad
       cases with one cluster removed and one input floating.
   * - S5
     - With a reach of half a pitch the grid points on the decision pairs
       are dropped, the channel between the pairs keeps one column of
       clusters, and a register beside a pair's west edge can lie 26.3 um
       from the nearest cluster.
     - minor
     - A reach of 15 um. The points move into the channel, which then holds
       two columns, and the block has 46 clusters.
     - The floorplan check's distance, 20.4 um at the placement of trial T2
       and on run R17's final database.
   * - S6
     - Every spare gate is RVT at x1 drive, so a fix on a path with little
       slack at SS, such as the first-pass loop, may not close with a spare.
     - minor
     - None. A fix on such a path needs the base layers.
     - None.
   * - S7
     - A hold fix across a memory's 128-bit write data needs more buffers
       than the clusters near the memory hold, three each.
     - minor
     - The integration notes name the metal-only method for a bus: hang the
       memory's clock buffer on an earlier tree net. Spare buffers serve
       single bits.
     - None.
   * - S8
     - With tie-low cells only, a gate taken for a simpler function (an
       OAI21 as a NOR2, an XOR2 as an inverter) needs a constant 1 and spends
       a spare inverter on it.
     - minor
     - One tie-high cell in each cluster, its output open. The tie-low nets
       carry 16 to 19 inputs, and neither the constraints nor the libraries
       set a fanout limit.
     - Sign-off's fanout and capacitance checks on run R17.
   * - S9
     - Integration has no list of the spares in the hand-off views, and no
       spare has an asynchronous reset for a change to a reset synchronizer.
     - minor
     - The integration notes give the inventory, the names and the query,
       and ``build/reports/spares.txt`` the clusters' places. A change to a
       reset synchronizer needs the base layers, as the specification says.
     - None.
   * - S10
     - A new register with a reset, and the amount against utilization,
       routing, LVS and power.
     - none
     - None needed. Every register outside the synchronizers resets
       synchronously, so a spare flop takes the reset as data through a
       spare NOR2 or AOI21. Open outputs and tied inputs are ordinary in LVS.
     - Sign-off's LVS and power on run R17.

Results at release 1.0
----------------------

Release 1.0 is the design of run F8 (commit ``6f7d601``). Each row's
covering test or run gave this on it.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Rows
     - Result in F8
   * - R1 to R8, S1, S3 to S6
     - Sign-off's bench passed 15 of 15 runs on the RTL and gate-level
       simulation 24 of 24 on the synthesized and final netlists; coverage
       and mutants passed (three survivors, as listed in the verification
       manual). The EQ_TAPS comparison for R2 passed in CI at ``7277afb``.
   * - S2
     - Bench run ``reset_adc`` passed; sign-off's crossings check passed
       16 of 16 items.
   * - R9
     - Met: insertion delay 313.1, 248.4 and 216.9 ps at SS, TT and FF.
   * - R10
     - Not met: core_clk port registers 41.6 and 31.6 ps from the mean at
       SS and TT (26.9 ps at FF), against 30. Sign-off's port skew, at 5%
       of the period, passed.
   * - R11
     - Met in a trial configuration: VDD 2.47%, VSS 1.37%. The project's
       own configuration stops on the locked limits (``tool:`` rows).
   * - R12, R13
     - The floorplan check passed 79 of 79 rules; sign-off's placement
       and macros checks passed.
   * - R14
     - Met: hold at FF +2.7 ps in both modes, hold buffers 2.89% of cell
       area.
   * - L1
     - F8 is the first layout with the later core reset. Sign-off's rtl,
       equiv and gatesim checks passed on it; the reset phase bench passed
       on the same RTL (five runs, ``make reset-phase`` at ``fb12296``).
   * - L2, L3, L6, L9
     - In F8's flow; the tree had no dummy loads and the scan hold buffers
       reached global routing.
   * - L4
     - Met: the window memories reach -44.3, -35.6 and -32.1 ps against
       -40 ps at SS, TT and FF.
   * - L5, L7
     - Not in F8: skew 97.2 ps at SS. The fix is the clock-tree stage after
       the release (trial C18).
   * - L8
     - F8 kept the second schedule round (11.8 ps).
   * - L10
     - Met: the ECO's hold session inserted 463 hold buffers in its first
       round, and hold closed at every corner (+2.7 ps at FF).


Results at release 1.1
----------------------

Release 1.1 is the design of run F10 (flow of commit ``71b1ff7``). Each
row's covering test or run gave this on it.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Rows
     - Result in F10
   * - R1 to R8, S1, S3 to S6
     - Sign-off's bench passed 15 of 15 runs and gate-level simulation 24
       of 24; coverage and mutants passed with the same three survivors,
       each shown unable to reach a port (verification manual).
   * - S2
     - Sign-off's crossings check passed 16 of 16 items.
   * - R9
     - Met: insertion delay 266.1, 208.4 and 179.8 ps at SS, TT and FF.
   * - R10
     - Met: core_clk port registers 20.6, 18.1 and 17.6 ps from the mean,
       skew among unscheduled flops 53.8, 44.7 and 41.1 ps.
   * - R11
     - Met in a trial configuration: VDD 2.41%, VSS 1.19%. The project's
       own configuration stops on the locked limits (``tool:`` rows).
   * - R12, R13
     - The floorplan check passed 79 of 79 rules; sign-off's placement
       and macros checks passed.
   * - R14
     - Met: hold +5.0 ps at FF in both modes, hold buffers 1.85% of cell
       area.
   * - L1
     - Sign-off's rtl, equiv and gatesim checks passed on F10.
   * - L2, L3, L6, L8, L9, L10
     - In F10's flow. The macro schedule kept its best round (15.7 ps).
   * - L4
     - Met: the window memories reach -46.3, -37.0 and -32.6 ps against
       -40 ps at SS, TT and FF.
   * - L5, L7
     - Met: skew as in R10, and every scheduled offset within 17.1 ps of
       plan at every corner. Idle power 4.1% of full load.
   * - L11
     - Met: clock slew 43.6 ps at TT at the worst register clock pin, 0 of
       7,407 over 60 ps. The worst clock input of all, a trunk buffer's, is
       62.6 ps before the ECO (a listed weakness).
   * - L12
     - Met: setup +2.9 ps at SS after the second ECO round.


Results at release 1.2
----------------------

Release 1.2 is built from the scripts of run R13 (commit ``0099f5b``), and
its release run is R14 (commit ``f05fca6``), whose databases equal R13's.
The figures here are R13's and R14's alike. Each row's covering
test or run gave this on it.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Rows
     - Result in R13
   * - R1 to R8, S1, S3 to S6
     - Sign-off's bench passed 15 of 15 runs and gate-level simulation 24
       of 24; coverage and mutants passed with the same three survivors.
   * - S2
     - Sign-off's crossings check passed 16 of 16 items.
   * - R9
     - Met: insertion delay 262.4, 206.4 and 178.8 ps at SS, TT and FF.
   * - R10
     - Met: core_clk port registers 19.0, 16.4 and 15.7 ps from the mean,
       skew among unscheduled flops 58.8, 46.8 and 41.5 ps.
   * - R11
     - Met in the project's own configuration: VDD 2.41%, VSS 1.19%
       (estimates).
   * - R12, R13
     - The floorplan check passed 79 of 79 rules; sign-off's placement
       and macros checks passed.
   * - R14
     - Met: hold +5.0 ps at FF in both modes, hold buffers 1.95% of cell
       area.
   * - L1
     - Sign-off's rtl, equiv and gatesim checks passed on R13.
   * - L2, L3, L6, L8, L9, L10
     - In R13's flow. The macro schedule kept its best round (17.2 ps).
   * - L4
     - Met: the window memories reach -48.1, -38.6 and -34.0 ps against
       -40 ps at SS, TT and FF.
   * - L5, L7
     - Met for skew, as in R10. Not met for the offsets: see L18.
   * - L11, L17
     - Met: clock slew 50.6 ps at TT at the worst register clock pin, and
       59.3 ps at the worst clock input of all.
   * - L12
     - Met: setup +1.7 ps at SS after the second ECO round.
   * - L13, L14
     - R13 ran from a clean clone without a stop and repeated run R12's
       figures at every stage up to the ECO. No round needed the pin access
       retry.
   * - L15
     - Met: all twelve models passed the comparison, worst difference
       0.0 ps on each (``make handoff-models``).
   * - L16
     - Met: the abstract check passed 12 of 12 items.
   * - L18
     - Not met: -17.8 ps at FF against -40 ps planned, off by 22.2 ps.
       Met in run R15 (release 1.2.1, the same database) against the
       -30 ps plan: -30.2, -22.1 and -17.8 ps at SS, TT and FF.
