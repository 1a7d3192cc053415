Limequat-SRT verification
=========================

The testbench (``tb/limequat_srt_tb.sv``) was written from the specification
and the interface manual, not from the RTL. It drives the sample port, the
decision stream, the detector port and the AHB-Lite port, and compares every
detector beat, STATUS, BEATS, PHASE, the interrupt and the written-back taps
with the cases that the reference model writes into ``tests/cases``. Inputs
change 0.1 ns after a clock edge and outputs are sampled at the edge.
Verilator is the simulator.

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
       reset ends, then an exact sector
   * - ``registers``
     - register map, access types, ERROR cases, refused starts, tap store
       access and the write-back merge
   * - ``decisions``
     - interleaved loads, a start during a load, a short load, a reload
   * - ``lengths``
     - lengths 64, 1,000 and 1,002, an odd length, negative drift
   * - ``back_to_back``
     - short sectors in sequence, write-back, and an abort swept across the
       last beat of 32 sectors
   * - ``capture_faults``
     - late start (cause 4), capture gap (cause 5), start during an ADC reset
       (cause 3)
   * - ``arithmetic``
     - every saturation at both rails and every Booth digit value at every
       equalizer tap position

The twelve runs take about 3.4 s of CPU together. The same bench, built with
the design's EQ_TAPS set to 3, 4 and 6 (``make bench-eq-taps``), gives the
same ``sector_cycles`` and ``burst_rate``.

Results
-------

On commit ``91ee8ff``, ``signoff run --only
lock,design,bench,coverage,mutants`` passed with line coverage 99.8% and
branch coverage 99.1%. The mutants caught 29 of 30 over all modules (bar 26)
and 18 of 20 in control logic (bar 14).

Three survivors of the current draw cannot be reached from the ports, and
each was checked by building it into the RTL and running all twelve runs:

- A carry term in the second pass's per-reader sum (``prefix_adder``, bit 23).
  Every equalizer product is below 2^18 in magnitude, so both adder inputs
  are sign extension from bit 20 up, and a carry generated at bit 22 never
  meets a propagate at bit 23.
- ``state == LOAD`` stuck at 1 on the sequencer's coefficient load. The extra
  load happens on the write-back read, after the last beat, when the units
  that use the coefficients are clocked off, and the next start loads them
  again.
- ``slopes_done`` stuck at 0 in the smoother. The mutant computes one slope
  that is never taken and reads the finished phase history, and everything
  is cleared at the next sector start.

Not covered
-----------

- A reset pulse shorter than a few cycles of the slowest clock. The
  handshakes rely on it to clear both sides, and no run makes one.
- An abort during the LOAD state, and aborts from the ADC, host or capture
  faults at a known beat index. For those, the bench checks only the
  valid/ready rule and the closing beat.
- The loop latency of 12 pairs is checked by immediate assertions in the
  first pass and by the exact comparison with the model, whose output depends
  on it. The capture FIFO's occupancy is not asserted.
- Gate-level simulation, the scan shift simulation and the four-state reset
  simulation have not been run.
