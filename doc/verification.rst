Limequat-SRT verification
=========================

The testbench (``tb/limequat_srt_tb.sv``) was written from the specification
and the interface manual, not from the RTL. It drives the sample port, the
decision stream, the detector port and the AHB-Lite port, and compares every
detector beat, STATUS, BEATS, PHASE, the interrupt and the written-back taps
with the cases that the reference model writes into ``tests/cases``. Inputs
change 0.1 ns after a clock edge and outputs are sampled at the edge. The
clocks run at 0.889 ns (``core_clk``), 1.0 ns (``adc_clk``) and 4.0 ns
(``hclk``) with fixed phases. Verilator is the simulator.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - What it checks
   * - ``workload``
     - one 37,000-sample sector at +500 ppm at the real clock periods with
       ``det_ready`` high, then 4,000 idle cycles; prints ``sector_cycles``
   * - ``backpressure``
     - ``det_ready`` low for 400 cycles in mid-sector and random stalls
       elsewhere; prints ``burst_rate``
   * - ``overflow``
     - a full window and capture FIFO overflow (cause 2), then an exact sector
   * - ``reset_core``, ``reset_adc``, ``reset_host``
     - each reset alone in mid-traffic, the port behaviour of the
       specification's reset table, an access in the first cycle after the
       reset ends, then an exact sector; ``reset_core`` also breaks a
       decision load with a tap-store read waiting, ``reset_adc`` starts a
       sector during the ADC reset (cause 3), and ``reset_host`` also resets
       an idle block, then aborts a sector whose closing beat is held with
       ``det_ready`` low and ends it with a core reset that does not overlap
       ``hresetn``: IRQ_STATUS.DONE and cause 6, BEATS and PHASE at 0,
       nothing offered afterwards. Last, ``hresetn`` is asserted 0 to 20 ns
       after the address phase of each of 24 STARTs with ``det_ready`` low,
       and a core reset follows. It must give cause 6 and DONE where a
       closing beat is on offer and no status and ``irq`` low where none is,
       and the sweep must give at least 3 rounds of each
   * - ``registers``
     - register map, access types, ERROR cases, refused starts, tap store
       access and the write-back merge
   * - ``decisions``
     - interleaved loads, a start during a load, a short load, a reload,
       and a one-word reload with ``dec_last`` taken 1 to 12 ``core_clk``
       edges after a START's address phase, for each array and both hclk
       phases of the START, so that one meets the start check: START
       answered OKAY, the sector exact, the word counts kept
   * - ``lengths``
     - lengths 64, 1,000, 1,002 and 4,000, an odd length, negative drift
   * - ``back_to_back``
     - short sectors in sequence, write-back, and an abort swept across the
       last beat of 32 sectors
   * - ``capture_faults``
     - late start (cause 4), capture gap (cause 5), and software aborts
       before the first sample, in mid-sector and with a beat on offer
   * - ``arithmetic``
     - every saturation at both rails, every Booth digit value at every
       equalizer tap position, a fixed sampling offset at ``kp`` 4, 5 and 6
       and canceller taps that start at the interference at ``lms`` 4, 5 and
       6, each sector exact

The same bench, built with the design's EQ_TAPS set to 3, 4 and 6 (``make
bench-eq-taps``), gives the same ``sector_cycles`` and ``burst_rate``.

The case generator (``python3 model/generate_cases.py``) checks the model
itself before it writes the cases. On the tracking cases the timing loop must
follow the drift and the LMS taps must approach the least-squares taps. On a
noise-free signal at a fixed offset, PHASE must end within 0.1 sample of the
offset with the least first-pass error for every ``kp`` from 2 to 6 and ``ki``
from 4 to 10 (worst 0.057 sample, at ``kp`` 6, where ``rnd(q, 6)`` is zero
over that band). With the canceller started at the true interference taps,
the taps written back must stay within 3 LSB of them at ``lms`` 4 to 6 and
within 1 LSB for every ``lms`` from 0 to 8.

A second bench (``tb/reset_phase_tb.sv``, ``make reset-phase``) asserts
``core_rst_n`` at fixed phases before a ``core_clk`` edge in mid-traffic, in
five runs (``tapcmd``, ``idle``, ``load``, ``writeback`` and ``sector``), and
``hresetn`` at swept phases in a sixth (``host``). Its offsets and checks are
listed in the specification (Resets, Core reset assertion and retained
state). ``make reset-phase-bad`` runs it on the RTL
with the core reset taken straight from the synchronizer, where it must
fail.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 24 20

   * - Figure
     - Limit
     - Result
     - Source
   * - ``sector_cycles``, one 37,000-sample sector
     - at most 22,500
     - 21,389
     - runs F8, F10 and R13, sign-off's bench
   * - ``burst_rate``, beats per 1,000 cycles
     - at least 990
     - 1,000
     - runs F8, F10 and R13, sign-off's bench
   * - line coverage
     - at least 90%
     - 99.8% (1,196 of 1,198)
     - runs F8, F10 and R13, sign-off's coverage and mutants
   * - branch coverage
     - at least 90%
     - 99.1% (533 of 538)
     - same run
   * - mutants caught, all modules
     - 26 of 30
     - 29 of 30
     - same run
   * - mutants caught, control logic
     - 14 of 20
     - 18 of 20
     - same run

The RTL of runs F8 (release 1.0), F10 (release 1.1) and R13 (release 1.2)
is that of commit ``5383833``, the frozen RTL of ``0bb05f6`` with the later
core reset of design review row L1. Release 1.2 changes only scripts, and
R13 is the run whose scripts release 1.2's run R14 rebuilt, with the same
results. In all three
runs sign-off's gate-level simulation passed every run on the synthesized
and the final netlist, the scan shift simulation (``make scan-shift``)
shifted a pattern through all 18 chains of the final netlist, and the
four-state reset simulation (``make reset-check``) found no control output
unknown over 3,824 samples and 133 register reads. All three simulate the
netlist without delays. The reset phase bench passed its five runs on the
same RTL. ``make signoff`` does not run it, so R13 did not.

The lines and branches that no run reaches are these:

- The ``default`` arm of the sequencer's state case (``sequencer.sv``, lines
  178 and 179), which no reachable state code selects.
- The capture control's idle state with the arm high but not rising
  (``capture_control.sv``, line 100).
- The phase-history writer holding a completed word because the smoother
  still needs the word it would overwrite (``first_phase_writer.sv``, line
  74), which the specification expects never to happen in a sector that the
  window admits.
- The ``test_mode`` arm of the reset synchronizer (``reset_sync.sv``, line
  22), since the bench holds ``test_mode`` at 0.
- The tap store's idle state clocked with no request (``tap_store.sv``, line
  43), since its clock gate opens only on a request.

Release 1.3
-----------

Release 1.3 adds IRQ_STATUS.FAULT and IRQ_ENABLE.FAULT as an ECO, so its
bench is the release 1.2 bench with ``eco/fault_irq/bench.patch`` applied,
and it runs on the patched RTL and on the ECO's netlists through the
release 1.3 sign-off configuration. The patch was written from the change's
description in the interface manual by an author other than the RTL's. It
changes the existing checks as follows:

- IRQ_ENABLE keeps two bits, and reads 0x3 after all ones are written.
- At every end of a sector IRQ_STATUS must read 0x3 after causes 2 to 5 and
  0x1 after the others, ``irq`` must follow both bits and both enables, and
  a write of 0x1 must clear DONE alone and a write of 0x2 FAULT alone.
- A monitor compares ``irq`` with every IRQ_STATUS read and enable.

The directed cases of the new bits run at the end of the ``registers`` run,
after an ``hresetn`` pulse, so that the run count stays at 12:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - What it checks
   * - Reset values and fields
     - both registers at 0 after reset, each enable bit alone, a write of
       ones to IRQ_STATUS with both bits clear
   * - Causes 0, 1, 4 and 5
     - a complete sector and an abort leave FAULT clear and ``irq`` low
       with only the FAULT enable, a late start and a capture gap set both
       bits and raise ``irq``
   * - Cause 2
     - an overflow from 2,500 cycles of ``det_ready`` held low sets both
       bits
   * - ``adc_rst_n`` alone
     - in mid-sector and at START, both bits set, a write of 0x2 in the
       first cycle after the reset clears FAULT alone, and with no sector
       nothing changes
   * - ``core_rst_n`` alone
     - in mid-sector twice, cause 6 sets DONE and keeps FAULT clear or set
       as it was, with a read and a write in the first cycle after the
       reset
   * - ``hresetn`` alone
     - in mid-sector with FAULT set, ``irq`` low in reset, both bits and
       enables at 0 afterwards, a write in the first cycle ignored, and the
       sector's cause 7 sets DONE alone; idle with both bits set, the same
   * - Persistence and clears
     - FAULT stays through a later complete sector and a later abort, and
       writes of 0, 0x1, 0x2 and 0x3 clear exactly their bits
   * - ``irq`` against both bits
     - every IRQ_ENABLE value at each IRQ_STATUS value
   * - A clear meeting a set
     - the status held back and released from 3 edges before to 6 edges
       after a write, for FAULT against FAULT, DONE against DONE, and a
       FAULT clear at a DONE-only set, each checked against the relative
       timing that ``irq`` shows. A sweep that never meets the edge exactly
       fails.
   * - A reset after RUN
     - ``hresetn`` with the closing beat held in FLUSH after a late start
       and after an overflow keeps the first cause and sets both bits, and a
       write in the first cycle after the reset is ignored; ``adc_rst_n``
       0 to 3 cycles after the last beat of a write-back sector keeps
       cause 0, sets DONE alone and leaves the write-back merged

The patch's author ran 21 mutants of the patched register file, among them
FAULT set on cause 6 or 7, a clear that beats a set, ``irq`` without the
FAULT enable, and clears that reach the other bit. The bench caught every
one. In trial E1 sign-off's bench passed 15 of 15 items, gate-level
simulation 24 of 24, coverage and mutants passed with release 1.2's three
survivors, and the equivalence and RTL checks passed on the ECO netlist.
The reset-after-RUN cases were added after trial E1. With them,
sign-off's bench passed 15 of 15 items on the patched RTL, gate-level
simulation 24 of 24 on E1's synthesized and final netlists, and coverage
and mutants passed with the same three survivors (``signoff run`` of the
release 1.3 configuration with ``--only design,bench,gatesim,coverage,mutants``
on E1's build). Their bad inputs, on
scratch copies of the RTL, were an ``hresetn`` that records cause 7 in
FLUSH or sends the report at once, a register file on the raw ``hresetn``,
and an ADC reset that records cause 3 or drops the write-back in WRITEBACK,
and the cases caught each. An ADC reset in REPORT that records cause 3
cannot reach a port, because the host bridge has taken the cause by then.

Release 1.3's release run R16 (commit ``ae05c9f``, the bench patch with
the reset-after-RUN cases) ran the whole set through ``make signoff``:
bench 15 of 15 items on the patched RTL, gate-level simulation 24 of 24,
equivalence and RTL checks against the resynthesized patched RTL, coverage,
and mutants with release 1.2's three survivors. Beside R16, on the patched
copy of the same commit, the reset phase bench passed its five runs and
the EQ_TAPS 3, 4 and 6 comparison gave the same sector_cycles (21,389) and
burst_rate (1,000) at each; neither is part of ``make signoff``.

Mutant survivors
----------------

Sign-off's draw leaves three survivors (its mutants 9, 93 and 102). The bench
cannot catch any of them, because none of them can change an output. The
checks in ``tests/formal``, which ``make formal-mutants`` runs and CI runs
on every landing, prove this for the first at the design's EQ_TAPS of 3, and
for the other two up to the steps named in their paragraphs, which rest on
reading the RTL. Each mutant is
made from the RTL at run time by a ``sed`` script, and the run stops if the
script no longer matches its line. Every check starts from registers at zero,
as sign-off's own proof does. Every proof is complete, either by induction
or as a one-step SAT proof over a unit's whole next-state function, so it
holds for sequences of any length. A proof passes only if the tool reports it
proved. A failure, an undecided induction, a time-out or a missing tool fails
the target.

.. list-table::
   :header-rows: 1
   :widths: 22 38 22 18

   * - Survivor
     - Check
     - Method
     - Time
   * - Equalizer lane sum carry
     - ``equalizer_lane_sum``
     - k-induction, depth 2
     - 19 s
   * - Smoother end of slopes
     - ``smoother_end``, ``first_pass_done``
     - induction, depth 1
     - 235 s, 5 s
   * - Coefficient load at the write-back
     - ``writeback_coefficients``, ``first_pass_step``, ``second_pass_step``
     - induction, depth 1, and one-step SAT proofs
     - 1 s, 30 s, 55 s

The times are from one serial run of each target.
``make formal-mutants-bad`` runs each check on a bad input and passes only
if the tool gives a counterexample (sby) or a failed proof (yosys).

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Bad input
     - Result
     - Time
   * - Lane sum, reader A's samples free
     - sums differ at step 2, with a sample of -4,096
     - 8 s
   * - Lane sum, the term dropped at bit 10
     - sums differ at step 5
     - 61 s
   * - Smoother, read data of the two copies free
     - head outputs differ at step 31
     - 17 s
   * - Smoother, ``slopes_done`` stuck at 1
     - ``slope_take`` differs at step 28
     - 9 s
   * - First pass, length free during a sector
     - pass still running after its last word, step 28
     - 9 s
   * - Sequencer, ``tap_done`` free
     - coefficients differ in a sector, step 3
     - 1 s
   * - Sequencer, load enable ``state != LOAD``
     - coefficients differ in a sector, step 3
     - 1 s
   * - Both passes, step proofs without the stopped state
     - proof fails
     - 20 s, 32 s

Equalizer lane sum carry
  The mutant drops the term that carries a generate at bit 22 through a
  propagate at bit 23 in the first prefix level of the 26-bit adder that sums
  reader A's lane 1 products (``prefix_adder.sv``, line 27). The check holds
  reader A's two Farrow lanes and the equalizer at the design's EQ_TAPS of 3,
  with free samples, phases, taps and enables, and compares the mutated adder
  with the original on the same carry-save rows in every cycle. The induction
  carries interval bounds on each Farrow stage (c3 within 1,020, c2 within
  1,530, c1 within 255, h2 within 2,600, h1 within 2,900 and the output within
  3,200 in magnitude), the legality of every registered Booth digit set, the
  bound on the equalizer's history and a product bound of 1,638,400. At
  EQ_TAPS = 3 the sum changes only when a product reaches 2^21, which needs a
  tap of -512 and a sample of -4,096. The proof covers EQ_TAPS = 3, the
  design's value, only. At 4 to 6 taps, which the EQ_TAPS comparison builds,
  the interval bound is too loose, and the survivor is not proved there.

Smoother end of slopes
  With ``slopes_done`` stuck at 0 (``smoother.sv``, line 250) the smoother makes
  one slope past the last point and may move ``phase_release`` on by one word.
  ``smoother_end`` holds the original and the mutated smoother, each with its
  own position stage. The sector length is taken at a sector start or a core
  reset and is legal in a sector, the phase-history count starts from zero and
  rises by at most one word per cycle, and two reads of one address in one
  cycle return the same word. The proof shows that both position stages give
  the same head outputs and ``slope_take`` in every cycle. It also shows that
  ``phase_release`` differs only after the original's last slope, by which time
  the smoother has seen the last phase-history word written.
  ``first_pass_done`` holds the first pass, with the readers' ready signals
  left free. Once the last word is written, the pass takes no pair and its
  writer holds no word. The release is read only by the writer's compare, and
  only while a word is held, so the later release changes nothing. Both
  counts of the last word come from the same sector length. That the later
  release acts only through the writer's compare, and that the smoother's
  and the first pass's counts of the last word are equal, rest on reading
  the RTL and are not checked.

Coefficient load at the write-back
  With ``state == LOAD`` stuck at 1 (``sequencer.sv``, line 197) the
  coefficient registers also take the entry that the write-back reads.
  ``writeback_coefficients`` holds the original and the mutated sequencer with
  one tap store. It proves that every other output is equal and that the
  coefficients are equal in ARM, RUN and FLUSH. Outside these states, the
  clocks of both passes run only in a core reset, so the mutant's coefficients
  can reach a pass only in a reset. ``first_pass_step`` and
  ``second_pass_step`` prove this over each pass's next-state function, with
  the flip-flops as inputs and outputs and two copies side by side. In a
  reset, differing coefficients reach only the settings registers that take
  them, and the reset stops the pass. A stopped pass has ``running`` low in
  the first pass, and ``sector_open`` low and ``settings_follow`` high in the
  second. In a stopped pass, differing settings reach no other register and
  no output, and equal coefficients make the settings equal again in the
  next cycle. The one exception is ``adapted_taps``, which is read only by
  the write-back merge. The write-back comes only after ARM, whose first
  cycle clocks the second pass with equal coefficients. That the passes'
  clocks run outside ARM, RUN and FLUSH only in a core reset (the clock gate
  enables in ``limequat_srt.sv``) and that ``adapted_taps`` is read only by
  the write-back merge rest on reading the RTL and are not checked.

Idle power
----------

The specification limits standard-cell power between sectors to 15% of the
power during a sector. The figure is measured from simulation of the final
netlist:

1. The bench provides two stretches of activity: an idle stretch between
   two sectors, in which ``adc_valid`` and ``dec_valid`` are low,
   ``det_ready`` is high and the AHB side at most polls STATUS, and the
   workload sector.
2. The final netlist is simulated without delays, with the memories' own
   models, and the switching activity of every net is recorded over a
   window in the idle stretch and a window in the workload sector at full
   rate.
3. Each window's activity is annotated on the final database with its SPEF,
   and the standard-cell power (sequential, combinational and clock network,
   the memories left out) is reported at TT (0.7 V, 25 C).
4. The figure is the idle window's standard-cell power as a percentage of
   the workload window's.

``make idle-power-sim-final`` runs these steps on the final database and
fails above 15%. The figure of each full run is in its record and in the
README. It replaces the estimate from activity that the timer propagates,
which is recorded with run F3 (20.1%, with the ungated branch's bank gates
assumed open). The second part of the target, at least 95% of flops behind
a clock gate, is checked by ``make own-targets``.

Not covered
-----------

- A reset pulse shorter than those simulated: 2 ``hclk`` periods (9
  ``core_clk`` cycles) of ``core_rst_n``, 8 ``adc_clk`` cycles of
  ``adc_rst_n`` and 2 ``hclk`` cycles of ``hresetn``.
- A core reset that asserts less than three ``hclk`` periods after the
  sequencer accepts a START, where the specification allows the sector to end
  with no status. In the ``hresetn`` sweep of ``reset_host`` the core reset
  comes at least 4 ``hclk`` cycles after ``hresetn`` is released.
- A core reset after the closing beat of an ``hresetn`` abort is taken but
  before its status reaches ``hclk``.
- Two or three resets asserted or released together during traffic. The
  bench asserts one at a time. The four-state reset check asserts all three
  together and releases them together and in three orders, with no traffic,
  and looks only for unknown values.
- The release orders ``hresetn``, ``core_rst_n``, ``adc_rst_n`` and
  ``core_rst_n``, ``hresetn``, ``adc_rst_n``.
- An abort of any cause in the sequencer's LOAD state, and a host reset
  during the end-of-sector write-back. A core reset there is run only by the
  reset phase bench. The ``hresetn`` sweep of ``reset_host`` meets the
  sequencer in ARM or RUN, never in LOAD.
- The beat at which the closing beat comes after an ADC reset, a host reset,
  a capture gap or an overflow. For these the bench checks the beats before
  it and the closing beat itself, wherever it comes. Only the software abort
  with a beat on offer has its closing beat at a known index.
- A core reset while a TAPCMD write waits for the core (the bench breaks a
  TAPCMD read), and ``hresetn`` while a TAPCMD write waits.
- ``adc_rst_n`` with no sector active, and during the wait for the arm.
- A sample stream that starts before the last allowed point. The bench always
  raises ``adc_valid`` 64 ``adc_clk`` cycles after START completes.
- A sector longer than 37,000 samples run to its end. A 65,536-sample sector
  is only started and aborted before its first sample.
- EQ_TAPS = 5. The bench is built at 3, 4 and 6.
- Other clock periods and phases than the fixed ones above. The capture
  FIFO's occupancy is not asserted, so its worst case of 7 entries is not
  checked.
- Back-to-back AHB-Lite transfers, with an address phase in the previous
  transfer's data phase, run only in ``reset_host``, right after ``hresetn``
  is released. The bench otherwise leaves an idle cycle between transfers,
  and never drives a SEQ transfer.
- ``test_mode`` or ``scan_en`` at 1 in the functional bench, and scan capture
  anywhere. Scan shift is simulated at gate level only, without delays.
- Simulation with delays. Timing is covered by static analysis alone, and
  the crossings by sign-off's structural check, so metastability is not
  simulated.
- The lines and branches listed under `Results`_.

The loop latency of 12 pairs is checked by immediate assertions in the first
pass and by the exact comparison with the model, whose output depends on it.
