Limequat-SRT specification
==========================

Limequat-SRT is a sector re-timer for the read channel of a two-dimensional
magnetic recording (TDMR) hard-disk controller. On a retry read, two readers
over one track deliver 8-bit samples. The block recovers the sampling phase of
the primary reader against the decisions of the previous read attempt, smooths
that phase over the sector, re-interpolates both readers along the smoothed
phase, cancels interference from the neighbor track and sends two 2-D equalized
8-bit samples per core cycle to the detector.

The block is one flat ASAP7 design, top module ``limequat_srt``, with 10 SRAM
macros and about 50,000 standard cells. It runs at 1.125 GHz on ``core_clk``.
Ports and registers are listed in the interface manual (``doc/interface.rst``),
and this document refers to them by name.

.. contents::
   :local:
   :depth: 1

Sector operation
----------------

A sector is a run of ``L`` samples per reader, where ``L`` is even and lies
between 64 and 65,536. Software loads the tap store and the two decision arrays,
writes the sector length and the tap-set entry, and issues the start command.
The block then does the following:

1. The sequencer checks the start against the rules in `Start command`_,
   captures the configuration, reads the tap-set entry into the coefficient
   registers and arms the capture.
2. The capture takes ``C = L + 40`` samples per reader from the sample port
   into the capture FIFO. The 40 extra samples cover the phase range of 32
   samples and the reach of the interpolation filters.
3. The window writer packs the samples into the sample window.
4. The first pass runs the timing loop on reader A and writes one phase point
   every 16 samples into the phase history.
5. The smoother averages the phase points, and the second pass re-interpolates
   both readers along the smoothed phase, equalizes, cancels the interference
   and sends ``L / 2`` beats to the detector, the last one with ``det_last``.
6. When the detector has taken the last beat, the sequencer optionally writes
   the adapted interference taps back to the tap store, reports the status to
   the register file and raises the done interrupt.

The first pass runs about 1,100 samples ahead of the second pass. The window
holds 2,048 samples per reader, so about 900 samples of detector back-pressure
are absorbed before the capture FIFO starts to fill.

Number formats
--------------

All arithmetic is two's complement and exact. The operators below have these
meanings:

- ``a >>> s`` is an arithmetic right shift, which rounds toward minus infinity.
- ``rnd(a, s)`` is ``(a + 2^(s-1)) >>> s`` for ``s > 0`` and ``a`` for
  ``s = 0``, a right shift that rounds to the nearest value, halves upward.
- ``satN(v)`` limits ``v`` to the range of an ``N``-bit signed number, from
  ``-2^(N-1)`` to ``2^(N-1) - 1``.
- ``a & m`` is the bitwise AND of the two's-complement value, so
  ``v & 1023`` is the fraction of a position in 1/1,024 of a sample.

Widths given for intermediate values are the smallest that hold every value
that the inputs can produce. The RTL may carry more bits, never fewer, and
only the saturations named here change a value.

Samples ``x`` are 8-bit signed. The timing offset ``tau`` and every phase value
are 16-bit signed numbers in 1/1,024 of a sample. Positions are in the same
unit.

Sample capture
--------------

Each ``adc_clk`` cycle with ``adc_valid`` high carries two samples of each
reader. Sample ``2i`` of reader A is ``adc_data_a[7:0]`` and sample ``2i + 1``
is ``adc_data_a[15:8]`` in the ``i``-th cycle of the sector, and reader B is
the same on ``adc_data_b``.

``adc_valid`` rises with sample 0 and stays high for at least ``C / 2``
cycles. Once the arm has reached the ``adc_clk`` domain, the capture starts in
the first cycle in which ``adc_valid`` is high after a cycle in which it was
low. The capture then takes ``C / 2`` consecutive cycles and stops. Any value
of ``adc_valid`` after that is ignored until the next arm. Two faults abort
the sector:

- Late start: ``adc_valid`` is already high in the first ``adc_clk`` cycle
  after the arm takes effect.
- Capture gap: ``adc_valid`` is low in a cycle before ``C / 2`` cycles have
  been taken.

Each captured cycle becomes one capture FIFO entry
``{b[2i+1], b[2i], a[2i+1], a[2i]}`` of 32 bits. The FIFO has 16 entries with
Gray-coded pointers and two-stage synchronizers in each direction. The core
side reads one entry per cycle, faster than the 1.0 GHz write rate. The write
side sees at most 7 entries occupied while the core drains the FIFO at full
rate, because the read pointer reaches it through a two-stage synchronizer,
two ``adc_clk`` cycles and a core cycle late. The FIFO therefore fills only
when the window writer is stopped by a full window. A capture cycle that finds
the FIFO full sets the overflow flag and aborts the sector.

Sample window
-------------

The window writer packs eight samples of a reader into a 64-bit word. Word
``w`` of a reader holds samples ``8w`` to ``8w + 7``, sample ``8w + i`` in bits
``[8i+7:8i]``. Each reader has two two-port 128x64 banks: word ``w`` goes to
bank ``w & 1`` at address ``(w >> 1) & 127``. The window is therefore a
circular buffer of 256 words (2,048 samples) per reader. Both readers' words
are written in the same cycle.

At the end of the capture, the writer writes the last partial word with the
missing samples set to zero, so that no read stream waits for a word that
never completes.

Three read streams take samples from the window: FA (first pass, reader A), SA
and SB (second pass, readers A and B). SB owns reader B's read ports. FA and SA
share reader A's read ports, and FA goes first. Each stream keeps a four-word
line buffer in registers, refilled ahead of its pointer from the macros'
outputs. Two rules order the writer against the streams:

- A stream reads word ``w`` only after the writer has written it.
- The writer writes word ``w`` only when no stream can still read word
  ``w - 256``.

A sample with a negative index reads as zero. No index reaches ``C`` (the
largest is ``L + 32``). Stalls caused by these rules change the timing of the
output, never its values.

First pass
----------

The first pass processes the sector in pairs. Pair ``j``, for ``j`` from 0 to
``L/2 - 1``, produces the two output samples ``k = 2j`` and ``k = 2j + 1``
(lanes 0 and 1).

Position and read pointer
~~~~~~~~~~~~~~~~~~~~~~~~~

Pair ``j`` uses the timing offset ``tau[j]``. Its read pointer and phase are

.. code-block:: text

   n[j]  = 2j + (tau[j] >>> 10)
   mu[j] = tau[j] & 1023

Lane ``l`` interpolates reader A at position ``n[j] + l + mu[j]/1024`` from
the four samples ``x[n+l-1]``, ``x[n+l]``, ``x[n+l+1]`` and ``x[n+l+2]``, so the
pair needs samples ``n - 1`` to ``n + 3``.

Interpolator
~~~~~~~~~~~~

Every interpolator lane is a cubic Farrow filter with Catmull-Rom weights,
scaled by two so that the sub-filters need only adds and shifts. With the four
samples written ``xm``, ``x0``, ``x1``, ``x2`` and the phase ``mu`` (0 to
1,023):

.. code-block:: text

   c3 = -xm + 3*x0 - 3*x1 + x2        (12 bits)
   c2 = 2*xm - 5*x0 + 4*x1 - x2       (12 bits)
   c1 = x1 - xm                       (10 bits)
   c0 = 2*x0                          (9 bits)
   h2 = c2 + ((c3 * mu) >>> 10)       (13 bits)
   h1 = c1 + ((h2 * mu) >>> 10)       (13 bits)
   y  = c0 + ((h1 * mu) >>> 10)       (13 bits)

The output ``y`` is twice the interpolated sample. The sub-filters take one
pipeline stage and each Horner step one more.

Interference prediction
~~~~~~~~~~~~~~~~~~~~~~~

The neighbor-track decisions give ``dn[i] = 2*N[i] - 1`` for ``0 <= i < L``,
where ``N[i]`` is bit ``i`` of the neighbor array, and ``dn[i] = 0`` outside
that range. With the three interference taps ``g0``, ``g1``, ``g2`` of the
tap set (10 bits signed):

.. code-block:: text

   z[k] = y[k] - (g0*dn[k+1] + g1*dn[k] + g2*dn[k-1])     (14 bits)

Equalizer
~~~~~~~~~

The first-pass equalizer has ``EQ_TAPS`` taps ``wf[t]`` (10 bits signed,
1.0 = 256). ``z[i]`` is zero for ``i < 0``.

.. code-block:: text

   e[k] = sat12((sum over t < EQ_TAPS of wf[t] * z[k-t]) >>> 8)

Target and error
~~~~~~~~~~~~~~~~

The previous attempt's decisions give ``a[i] = 2*A[i] - 1`` for
``0 <= i < L`` and zero outside. With the partial-response target ``p0``,
``p1``, ``p2`` of the tap set (4 bits signed):

.. code-block:: text

   P[k]   = 32 * (p0*a[k] + p1*a[k-1] + p2*a[k-2])        (11 bits)
   err[k] = e[k] - P[k]                                   (13 bits)

Timing error detector
~~~~~~~~~~~~~~~~~~~~~

The Mueller and Muller detector runs over both lanes of the pair, with
``err[-1] = P[-1] = 0``:

.. code-block:: text

   m[j] = err[2j]*P[2j-1]   - err[2j-1]*P[2j]
        + err[2j+1]*P[2j]   - err[2j]*P[2j+1]             (26 bits)
   q[j] = sat16(rnd(m[j], 6))

A positive ``q`` means that the samples are taken early.

Loop filter and phase accumulator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The loop filter is second order, with the proportional and integral gains
given as right shifts ``kp`` and ``ki`` (4 bits each) in the tap set. The
integrator ``v`` (24 bits) and ``tau`` start each sector at zero.

.. code-block:: text

   v      = sat24(v + rnd(q[j], ki))
   u[j]   = sat10(rnd(q[j], kp) + rnd(v, 8))
   tau[j+12] = sat16(tau[j+11] + u[j])

The proportional path adds the integrator as already updated by pair ``j``.
The shifts of the detector and the loop filter round, because a shift toward
minus infinity adds a mean of half an LSB that the loop can only cancel with a
phase error.
``kp``, ``ki`` and ``lms`` are unsigned. ``tau[j] = 0`` for ``j <= 11``. The correction computed from pair ``j`` first
steers pair ``j + 12``. This delay is counted in pairs and does not depend on
stalls: every stage of the loop advances only when a pair enters it, and the
loop filter and accumulator change only for a real pair. ``u`` is limited to
half a sample per pair, so the read pointer moves by one to three samples a
pair.

Pipeline
~~~~~~~~

The loop, counted from the read pointer register back to the same register,
is 12 cycles at full rate. One register stage is spare for the physical
design, which would make it 13 cycles and the delay 13 pairs, a change of
this specification.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - 0
     - read pointer selects samples ``n - 1`` to ``n + 3`` from the FA line buffer
   * - 1
     - Farrow sub-filters ``c0`` to ``c3``, both lanes
   * - 2 to 4
     - Horner steps ``h2``, ``h1``, ``y``
   * - 5
     - interference prediction subtracted, giving ``z``
   * - 6, 7
     - equalizer products, then their sum, giving ``e``
   * - 8
     - target ``P`` and error ``err``
   * - 9
     - timing error detector, giving ``q``
   * - 10
     - loop filter, giving ``u``
   * - 11
     - phase accumulator and carry into the read pointer

Phase history
~~~~~~~~~~~~~

Phase point ``pt`` is ``tau[8*pt]``, the offset of samples ``16*pt`` to
``16*pt + 15``, for ``pt`` from 0 to ``Pmax = (L/2 - 1) >> 3``. The points are
known at stage 0, when pair ``8*pt`` reads its samples. Four points make a
64-bit word: word ``w`` holds point ``4w + i`` in bits ``[16i+15:16i]`` and is
written to the phase history (two-port 64x64) at address ``w & 63``. The last
word is completed with copies of point ``Pmax`` and written when pair
``L/2 - 1`` has read its samples.

The first pass writes word ``w`` only when the smoother no longer needs word
``w - 64``. The first pass is also held back by the window, so this rule never
stalls it in a sector that the window admits, and it is kept only to make the
order explicit.

Smoother
--------

The smoother gives every output sample a smoothed offset. Points outside the
sector take the value of the nearest point inside it:
``tp[i] = tau[8*clamp(i, 0, Pmax)]``. The running sum over 128 points is

.. code-block:: text

   S[pt] = sum over i from pt-64 to pt+63 of tp[i]        (23 bits)

and the offset of sample ``k``, with ``pt = k >> 4`` and ``f = k & 15``, is

.. code-block:: text

   ts[k] = (16*S[pt] + f*(S[pt+1] - S[pt])) >>> 11        (16 bits)

The smoother computes ``S[pt+1]`` from ``S[pt]`` by adding ``tp[pt+64]`` and
subtracting ``tp[pt-64]``, so it needs point ``min(pt + 64, Pmax)`` to be
written before sample ``16*pt`` can be processed. The second pass trails the
first by 1,024 samples plus the phase-history word and the pipeline.

Second pass
-----------

The second pass also works in pairs ``j`` (samples ``k = 2j`` and
``2j + 1``). Each sample has its own position:

.. code-block:: text

   pos[k] = 1024*k + ts[k]
   n[k]   = pos[k] >>> 10
   mu[k]  = pos[k] & 1023

Both readers are interpolated at ``pos[k]`` with the Farrow filter of the
first pass, giving ``ya[k]`` and ``yb[k]`` (four lanes). The pair needs
samples ``n[2j] - 1`` to ``n[2j] + 4`` of each reader, since
``n[2j+1] - n[2j]`` is 0, 1 or 2.

2-D equalizer and canceller
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``EQ_TAPS`` taps per reader, ``wa[t]`` and ``wb[t]`` (10 bits signed,
1.0 = 256), and ``ya[i] = yb[i] = 0`` for ``i < 0``:

.. code-block:: text

   s[k] = sat12((sum over t of wa[t]*ya[k-t] + wb[t]*yb[k-t]) >>> 8)
   c[k] = s[k] - (h0*dn[k+1] + h1*dn[k] + h2*dn[k-1])    (13 bits)
   out[k] = sat8((c[k] + 1) >>> 1)

``h0`` to ``h2`` are the canceller's taps, ``ht = Ht >>> 8``, where ``Ht`` is an
18-bit register that holds eight more fraction bits.

LMS adaptation
~~~~~~~~~~~~~~

At sector start ``Ht = gt * 256``, from the interference taps of the tap set.
The error is taken against the previous attempt's target, and each pair adds
the gradient of both lanes, with the step given as a right shift ``lms`` (4
bits) in the tap set:

.. code-block:: text

   eps[k] = c[k] - P[k]                                   (14 bits)
   Ht = sat18(Ht + rnd(eps[2j]*dn[2j+1-t] + eps[2j+1]*dn[2j+2-t], lms))

The step rounds for the same reason as the loop filter's shifts, so the taps
settle at the interference rather than where the gradient balances a bias. The
taps that pair ``j`` uses hold the updates of pairs 0 to ``j - 4``. Like
the timing loop, this delay is counted in pairs and the taps change only for a
real pair, so stalls do not move it.

Output
~~~~~~

Beat ``j`` carries ``det_data = {out[2j+1], out[2j]}`` and ``det_last`` is high
on beat ``L/2 - 1``. The output passes through a two-entry skid buffer, and
the second pass stops while the buffer is full. After the last pair the
pipelines are flushed with empty slots, which produce no beat and change no
tap.

Decision arrays
---------------

Each decision array (neighbor track and previous attempt) holds 65,536 bits
in two single-port 256x128 macros. Bit ``i`` is bit ``i & 127`` of word
``i >> 7``. Words 0 to 255 are in the first macro and words 256 to 511 in the
second.

Loading
~~~~~~~

Decision words arrive on the 128-bit decision stream between sectors.
``dec_kind`` selects the array (0 neighbor, 1 previous attempt) and
``dec_last`` marks the last word of one array's load. Each array has its own
word counter, so loads of the two arrays may be interleaved word by word.

- The first word of a load clears the array's loaded mark and is written at
  word 0. Each further word goes to the next address.
- The word with ``dec_last`` sets the loaded mark and records the word count.
- Words past the 512th of one load are accepted and discarded, and the count
  stays at 512.
- A core reset clears both loaded marks and counters, so an interrupted load
  must be restarted from its first word.

``dec_ready`` is low while a sector is active (from the accepted start until
the sector's status is reported) and while the core is in reset, and high
otherwise.

Reading
~~~~~~~

Each array's port is shared by two bit readers, one for each pass. A reader
prefetches 128-bit words into a two-word line buffer. The first-pass reader
goes first. The readers need bits ``2j - 2`` to ``2j + 2`` for pair ``j``.

Tap store
---------

The tap store is one 64x256 single-port macro that holds one tap set per head
and zone. Fields are placed for ``EQ_TAPS = 6``. Taps with ``t >= EQ_TAPS``
are stored and ignored.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - ``[10t+9:10t]``
     - ``wf[t]``, t < 6
     - first-pass equalizer
   * - ``[60+10t+9:60+10t]``
     - ``wa[t]``
     - second-pass equalizer, reader A
   * - ``[120+10t+9:120+10t]``
     - ``wb[t]``
     - second-pass equalizer, reader B
   * - ``[180+10t+9:180+10t]``
     - ``g[t]``, t < 3
     - interference taps (first-pass prediction, LMS start, write-back)
   * - ``[213:210]``
     - ``kp``
     - proportional gain shift
   * - ``[217:214]``
     - ``ki``
     - integral gain shift
   * - ``[218+4i+3:218+4i]``
     - ``p[i]``, i < 3
     - partial-response target, signed
   * - ``[233:230]``
     - ``lms``
     - LMS step shift
   * - ``[255:234]``
     - reserved
     - stored and read back, no effect

Software reaches an entry through the eight TAPDATA registers and the TAPCMD
register. The sequencer reads the entry at sector start and, when write-back is
enabled, writes the adapted taps back at the end. The write-back reads the
entry again, replaces only the interference field ``[209:180]`` with
``ht`` (``Ht >>> 8``, saturated to 10 bits) and writes it, and no AHB access
reaches the store between that read and that write. The write-back takes
``ht`` after the updates of all ``L/2`` pairs. A TAPCMD access and the
sequencer never use the store in the same cycle, and the sequencer goes first.
An AHB write to the entry in use during a sector therefore keeps every field
but the interference taps, which the write-back replaces.

Sequencer
---------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - State
     - Action
   * - ``IDLE``
     - waits for a start request from the register file and answers it
   * - ``LOAD``
     - reads the tap-set entry into the coefficient registers and clears the passes
   * - ``ARM``
     - sends the arm to the ``adc_clk`` domain
   * - ``RUN``
     - both passes run until the last beat is taken or an abort arrives
   * - ``FLUSH``
     - on an abort, drops the output pipeline and sends the closing beat
   * - ``WRITEBACK``
     - re-reads the entry and writes the adapted interference taps (cause 0
       only, also when an abort met the last beat)
   * - ``REPORT``
     - sends the status to the register file and returns to ``IDLE``

Start command
~~~~~~~~~~~~~

A write of 1 to CMD.START is held in wait states while the request crosses to
``core_clk`` and the sequencer answers it. The start is refused with an ERROR
response when any of these holds, and accepted with OKAY otherwise:

- a sector is active, or the core is in reset;
- ``L`` is odd, below 64 or above 65,536;
- either decision array is not loaded, or holds fewer than ``ceil(L/128)``
  words.

The capture is armed after the tap-set entry has been read. The arm takes
effect in the ``adc_clk`` domain within 64 ``adc_clk`` cycles after the START
write completes, and the front end holds ``adc_valid`` low until then.

Abort and status
~~~~~~~~~~~~~~~~

A sector ends with one of these causes, reported in STATUS.CAUSE. Every
cause sets IRQ_STATUS.DONE. The front-end faults (causes 2 to 5) also set
IRQ_STATUS.FAULT at the same ``hclk`` edge, and the other causes keep it as
it was.

.. list-table::
   :header-rows: 1
   :widths: 10 30 40 20

   * - Code
     - Cause
     - Output
     - IRQ_STATUS.FAULT
   * - 0
     - complete
     - ``L/2`` beats, the last with ``det_last``
     - kept
   * - 1
     - software abort (CMD.ABORT)
     - closing beat
     - kept
   * - 2
     - capture FIFO overflow
     - closing beat
     - set
   * - 3
     - ``adc_rst_n`` asserted
     - closing beat
     - set
   * - 4
     - late start
     - closing beat
     - set
   * - 5
     - capture gap
     - closing beat
     - set
   * - 6
     - ``core_rst_n`` asserted
     - ``det_valid`` falls, no closing beat
     - kept
   * - 7
     - ``hresetn`` asserted
     - closing beat
     - kept

When several causes arrive in the same cycle, the first of 7, 3, 2, 4, 5, 1
is reported. The sequencer takes an abort only in LOAD, ARM or RUN, and keeps
the first cause that it takes. A reset or fault that arrives once the sector
has left RUN (in FLUSH, WRITEBACK or REPORT) leaves the recorded cause as it
is, and the sector's status sets IRQ_STATUS.FAULT by that cause. A sector started while ``adc_rst_n`` is asserted ends at once
with cause 3. On an abort other than a core reset, a beat already on offer stays on offer
until the detector takes it, as the valid/ready rule requires. The beats
behind it are dropped, and one closing beat with ``det_data = 0`` and
``det_last = 1`` follows. The sector ends when the detector takes the closing
beat. If the beat on offer is the sector's last beat, no closing beat follows
and the sector ends with cause 0. BEATS then counts the beats taken before the
closing beat.

Resets
------

Each clock has its own reset (``core_rst_n``, ``adc_rst_n``, ``hresetn``),
asserted low and asynchronously at the port. A reset synchronizer of two
stages in each domain asserts asynchronously and releases on the second rising
edge of the domain's clock after the port rises. Every other register resets
synchronously from a synchronizer's output, and datapath registers that need
no reset have none. In test mode the synchronizers pass the port's reset
through unchanged.

The capture FIFO, its overflow flag and the capture arm are reset when either
``adc_rst_n`` or ``core_rst_n`` is asserted. The two resets are combined ahead
of one synchronizer on each of the two clocks, so the Gray pointers restart
together. On the core side the combined reset passes through two more
ordinary ``core_clk`` stages, so that it also asserts synchronously, because
the window writer and the sequencer keep running through an ADC reset and must
see the FIFO reset and the abort request in the same cycle.

The sequencer and the register file also act on a reset as data, so their
resets pass through ordinary stages in the same way. The host link reset
(``hresetn``, or the core reset seen on ``hclk``) reaches the sequencer through
two ``core_clk`` stages, and an abort with cause 7 changes the state, the arm
and the recorded cause at one edge. The host bridge, the core side of the
command handshake, is reset from the first of these stages and stays in reset
until the second releases, so its reset also changes only at a ``core_clk``
edge. The core reset reaches the register
file through one ``hclk`` stage, because a second stage there would let the
acknowledge toggle, which the core reset also clears, arrive before the
register file has seen the reset. STATUS.CORE_RESET reads 1 from the first
``hclk`` rising edge after ``core_rst_n`` falls until the third or fourth
after it rises. STATUS.BUSY falls with cause 6 and IRQ_STATUS.DONE is set at
the edge after CORE_RESET rises. The register file decides this from its own
mark of a sector held by the core. The sequencer toggles a signal at each
start that it accepts, and the mark is set when that toggle has passed a
two-stage ``hclk`` synchronizer, whatever the register file saw of the
START's answer. The sector's status or a core reset clears the mark, and
``hresetn`` does not. A sector that ``hresetn`` aborted, also one whose START
answer ``hresetn`` cut, and that a core reset ends before its status reaches
``hclk`` therefore also ends with cause 6. A start that the sequencer accepts
less than three ``hclk`` periods before ``core_rst_n`` falls may not have
reached the mark, and its sector then ends with no status.
START, ABORT and TAPCMD addressed while CORE_RESET reads 1, or waiting for
the core when it rises, get ERROR.

What a reset of one domain alone does:

.. list-table::
   :header-rows: 1
   :widths: 15 50 35

   * - Reset
     - Effect
     - Ports ready again
   * - ``core_rst_n``
     - Flushes the capture FIFO on both sides, stops any sector, clears both
       decision arrays' loaded marks, clears the tap-store access in flight
       with an ERROR response. ``dec_ready`` and ``det_valid`` fall in the
       cycle the reset asserts, and no transfer completes into the core while
       it is in reset. The register file keeps its contents and reports
       STATUS.CORE_RESET. For an active sector it clears STATUS.BUSY, sets
       STATUS.CAUSE to 6 and sets IRQ_STATUS.DONE, leaving IRQ_STATUS.FAULT
       as it was, and it answers START, ABORT and TAPCMD with ERROR. A
       sector ended with cause 6 leaves BEATS and PHASE as they were. The
       decision arrays and the tap store keep their contents, but the loaded
       marks are cleared.
     - ``dec_ready`` rises at the second ``core_clk`` rising edge after
       ``core_rst_n`` rises. A decision word offered in that cycle is taken.
   * - ``adc_rst_n``
     - Flushes the capture FIFO and the capture arm. A sector in LOAD, ARM
       or RUN is aborted with cause 3, and its status sets IRQ_STATUS.DONE
       and IRQ_STATUS.FAULT.
     - The capture takes samples again after the next arm.
   * - ``hresetn``
     - Returns the register file to its reset values, with both IRQ_STATUS
       bits at 0, and aborts a sector in LOAD, ARM or RUN with cause 7. Once the AHB side
       is out of reset, the sector's status shows cause 7 in STATUS and sets
       IRQ_STATUS.DONE but not FAULT. After ``hresetn``, STATUS.BUSY reads 0
       until the next accepted start, also while the aborted sector waits
       for its closing beat to be taken, and a START in that time is
       refused. A core reset in that time ends the sector with cause 6. The decision arrays and the tap store keep their contents.
     - ``hreadyout`` is high in reset. The register file takes a transfer
       whose address is sampled at or after the third ``hclk`` rising edge
       after ``hresetn`` rises. An earlier transfer is ignored (a write has no
       effect, a read returns 0, both with OKAY).

When ``core_rst_n`` and ``hresetn`` overlap, no status is reported for the
active sector and the register file keeps its reset values.

A core reset withdraws ``det_valid`` without ``det_last``. This is the one
exception to the rule that valid holds until ready, and the detector must
treat ``core_rst_n`` as the end of a sector.

Core reset assertion and retained state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core reset synchronizer asserts as soon as ``core_rst_n`` falls, at any
point of the ``core_clk`` cycle. Its output gates ``dec_ready`` and
``det_valid`` at once and clears the host link synchronizers. The units and the
five unit clock gates take a separate reset, ``core_reset``, which asserts one
plain ``core_clk`` stage after the synchronizer and is released with it. It
therefore changes only just after a rising edge, and every register of the
units sees it at the same edge, the second rising edge after ``core_rst_n``
falls (the third when the fall meets the first edge). The release is the
synchronizer's, so the units leave reset at the edge where ``dec_ready``
rises. The stage samples an asynchronous edge, and the path from it to the
units is an ordinary timed ``core_clk`` path whose slack is the time the stage
has to settle.

Each unit clock gate enable includes ``core_reset``, whose part of the enable
changes only while ``core_clk`` is high. The gate's latch, which is open while
the clock is low, therefore never samples it changing, and the reset clips no
gated clock pulse. A gate that the reset opens belongs to an idle unit whose
macro enables are all low, so the first pulse through it accesses no macro.

A ``core_rst_n`` pulse shorter than one ``core_clk`` period can gate the ports
without reaching the units, so ``core_rst_n`` must stay low for at least one
period.

The state below is not cleared by a core reset. Each entry gives the reason
why no phase of the assertion can corrupt it. The writes named here are the
only ones that can still take place in the edges before the units see the
reset, and each uses the address and data that its unit had already set up.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - State
     - Why it is safe
   * - Tap store
     - Written only at the edge of a TAPCMD write or of the write-back, from
       the tap store's state, the sequencer's and the bridge's requests and the
       registered entry and data. The tap store and the sequencer see the reset
       at the same edge, so their state takes no mixed value. The bridge's
       request flops see the reset an edge earlier, through the host link
       synchronizers and one plain stage, but the entry and data of a TAPCMD access are held from
       the start of the command, so only that entry can be written. A TAPCMD
       write answered with ERROR leaves its entry with its old or its new
       contents, and a write-back cut by the reset leaves its entry as it was
       or with the adapted taps. No other entry changes.
   * - Decision arrays
     - ``dec_ready`` falls between edges, so the loader's registers can see the
       word in flight at different edges and write a wrong word. The reset
       clears both loaded marks and counters at the next edge, a start needs
       both arrays loaded again from word 0, and bits at or past ``L`` read as
       zero, so no word written before the reset is read again.
   * - Sample window, phase history
     - A read stream or the smoother reads a word only after it has been
       written in the same sector, so no word from before the reset is read.
   * - Capture FIFO entries
     - Both pointers restart together, and an entry is read only after it has
       been written again.
   * - Registers without reset
     - The sequencer's configuration, the coefficient registers and the LMS
       taps are loaded at the next accepted start, the bridge's command and
       status fields with the next command or report, and datapath registers
       are qualified by valid bits that the reset clears.
   * - Register file
     - It sees the core reset through an ``hclk`` synchronizer and one plain
       stage, so it changes only at ``hclk`` edges. While STATUS.CORE_RESET is
       high it ignores the acknowledge, response and status from the core,
       whose toggles the core reset clears no earlier than the register file
       sees it. LENGTH, TAPSEL, IRQ_ENABLE, TAPDATA and IRQ_STATUS keep their
       values.

The reset phase run (``tb/reset_phase_tb.sv``, ``make reset-phase``) asserts
``core_rst_n`` at 5, 40, 220, 430, 460, 640 and 870 ps before the edge of a
TAPCMD write, a decision word write and an idle cycle, at the same offsets
alternately before the write-back's read and its write, and at 5, 430 and
870 ps before a window write, a phase history write and a detector beat
respectively. It checks that ``core_reset`` changes only at rising
edges of ``core_clk``, that every tap entry but the one in flight is unchanged
and the one in flight holds its old or new value, that TAPDATA and the sector
registers are kept, that state machines, loaded marks, counters and capture
pointers are cleared, that a one-period pulse reaches the units, and that no
macro enable is high behind a closed clock gate in any cycle of the run. A
zero-delay simulation cannot show a reset that reaches the flops of one
register at different edges, so the run models it for the tap store's state
register whenever ``core_reset`` changes between edges. In every run it also
checks that the host bridge's reset changes only at rising edges of
``core_clk``, and a run of its own asserts ``hresetn`` at swept phases of both
clocks while a status is reported, as the register file takes it and in
mid-sector, and checks the status reported after the reset.

Clocks and skew schedule
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - controller PLL, main clock
     - 889 ps
     - 26.7 ps
     - 10 ps
   * - ``adc_clk``
     - forwarded with the samples, asynchronous
     - 1,000 ps
     - 30 ps
     - 10 ps
   * - ``hclk``
     - SoC fabric, asynchronous to both
     - 4,000 ps
     - 120 ps
     - 10 ps

Mode ``func`` has the three clocks above. Mode ``shift`` is scan shift, with
``scan_en`` and ``test_mode`` at 1 and every clock at 100 MHz from its own
port. Both modes are signed off at SS (0.63 V, 100 C), TT and FF with 5% OCV.

``core_clk`` enters at the centre of the south edge. A root buffer beside
the entry drives one clock gate for each unit group (window writer, first
pass, second pass, decision loader and readers, tap store) and one buffer
for the ungated branch, all in one row at the entry. Registers that must run
between sectors (sequencer, synchronizers, handshakes, gate enables) stay
on the ungated branch. Synthesis adds gates for register banks with their
own enable. Every clock gate opens when ``scan_en`` is high.

Each of the six cells at the entry starts a branch, and the clock-tree
script builds every branch to the same rules, so that the flops of all
branches arrive together. The tree builder builds only the ``adc_clk`` and
``hclk`` trees. It gives the ungated flops of a clock a register tree of
their own, one gate stage shorter than the flops behind the clock gates, so
on ``adc_clk`` each subtree that holds only ungated flops gets a BUFx4f pad
at its input for each 15 ps that its flops arrive before the gated flops'
mean. The last column counts the cells of run F10.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Rule
     - F10
   * - Trunk
     - BUFx16f
     - One wire from the entry cell to a trunk buffer at the middle of the
       branch's loads, with a repeater for every 150 um. A branch whose
       gated flops arrive early gets one more buffer on its trunk wire for
       each 20 ps, so the latest branch sets the arrival.
     - 6 trunk buffers, no repeaters, 12 added buffers (6 on the tap
       branch)
   * - Tree
     - BUFx16f
     - Three levels of buffers over the gate copies and leaf buffers, each
       buffer driving at most 8 loads grouped within 40, 80 and 160 um. The
       ungated branch has the first two levels only. A first-level buffer
       whose flops arrive earlier than its branch's mean gets a BUFx4f pad
       at its input for each 15 ps that it is early, in two rounds, since
       one with few loads is faster than its neighbours (from release 1.4).
     - 172
   * - Bank gates
     - ICGx2 to ICGx5
     - On the unit branches each bank gate is copied once for each group
       of at most 16 flops within 40 um. Each copy is placed at its flops,
       drives them directly and is sized by their count, and the copies
       share the gate's enable and test enable. The bank gates of the
       ungated branch stay whole and drive leaf buffers of their own,
       because copies there would add clock power between sectors.
     - 59 bank gates as 459 copies, 5 whole
   * - Leaves
     - BUFx4f up to 10 flops, BUFx8 up to 20
     - Flops without a bank gate get a leaf buffer at their flops, within
       40 um. Each leaf buffer hangs on the branch's tree net whose arrival
       comes closest to the mean of the gated flops. It takes only a net
       with fewer than 10 loads, and reaches a net further than 60 um
       through BUFx12f repeaters, one for every 60 um.
     - 138 leaf buffers, 27 repeaters
   * - Memory clock pins
     - BUFx12f
     - Each pin gets a buffer beside it, hung the same way at its scheduled
       offset. The four window memories share one driver, and so do the
       four decision memories. The offsets are scored at SS and FF
       together, and the best of five rounds is kept.
     - 13

The budget follows from the structure's stages. The figures below are the
arrivals in run F10's final database with its extracted parasitics, from
``make clock-budget`` at SS, TT and FF. The table holds flops only, so no
figure in it rests on the memories' typical-only views.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - Root buffer output
     - 29
     - 21
     - 17
   * - Unit gate and ungated buffer output
     - 51 to 58
     - 38 to 42
     - 32 to 34
   * - Trunk buffer output
     - 103 to 149, tap 188
     - 80 to 116, tap 146
     - 68 to 99, tap 126
   * - Bank gate clock pin (mean by branch)
     - 166 to 227
     - 130 to 177
     - 113 to 153
   * - Gated flops (mean by branch)
     - 234 to 259
     - 183 to 201
     - 157 to 172
   * - Direct flops (mean by branch)
     - 234 to 260
     - 182 to 204
     - 157 to 176
   * - All flops (min, mean, max)
     - 212, 241, 266
     - 164, 187, 208
     - 139, 160, 180

The window branch arrives about 20 ps after the first and second pass, and
the gate copies within each pass spread over 31 to 33 ps at SS. Together
they set the skew among unscheduled flops, 53.8 ps at SS from a first-pass
flop at 212 ps to a window writer flop at 266 ps. The tap branch, with
two flops, reaches the others' arrival only through its six added trunk
buffers.

Insertion delay is at most 350 ps at every sink. The tree to unscheduled
flops, root gate included, is budgeted at 300 ps on average, which leaves
50 ps for late offsets. Flops without a scheduled offset lie within 80 ps of
each other, and every register on a port path within 30 ps of its clock's
mean arrival at every corner, because the port budgets count from that
mean. The skew schedule (``constraints/skew_schedule.tcl``) names for each
entry its sinks, the path that needs it, its offset from the mean arrival
of unscheduled flops and the achieved value, which must lie within 20 ps.
Macro clock pins take early or zero offsets, because each macro input
already needs about 20 ps of hold delay at FF and a late macro clock adds
to it. No port register and no synchronizer stage has an offset.

The ECO stage moves three clock sinks of the start check later, in its
first round on the routed database. The start check's path runs from
``dec_valid``, whose input delay counts from the port registers' mean
arrival, to the enable of the sequencer's bank gate
``u_sequencer.clock_gate_1``, which sits on the ungated trunk about
100 ps before the flops' mean, and to the accept toggle and command error
flops. Three BUFx4f pads at the gate's clock pin and one at each flop's
give these sinks the clock later. In run R29's final database the paths
that they launch keep 162 ps or more of setup slack at SS, and their
inputs hold by 6.4 ps or more at FF. One pad keeps each of the two port registers
within 30 ps of the mean. The farthest of the twelve leaf buffers that
the sequencer's whole coefficient gate drives, 68 um from the gate, takes
a BUFx12f repeater halfway, since its input was the tree's only one above
the slew limit at TT in runs R25 and R26. The ECO stage names each of
these sinks in its settings, with the reason.

The specification's clock slew limit of 60 ps at TT applies to every input
on a clock network, which includes the tree's buffers and gates as well as
the register and macro clock pins. Most of a trunk's slew comes from the RC
of its wire, so an unrepeated trunk of 94 um behind an ICGx4 unit gate
reached 62.6 ps at TT in run F10. The unit gates are therefore ICGx8DC, the
library's strongest, which brings that input to an estimated 53.2 ps (run
record of trials C22 to C24).

The achieved offset of every entry at SS, TT and FF, with the mean and
spread of the arrivals at each clock's unscheduled flops and port
registers, is listed in the skew schedule document
(``doc/skew_schedule.rst``). ``make skew-schedule`` generates it from the
final database and its extracted parasitics, and it names the run and
commit that the figures come from. ``make clock-budget`` prints the
arrivals by branch and stage at one corner. ``make clock-skew`` also lists
the worst clock slew of each kind of input at its corner and fails at TT
when any input exceeds the limit.

Floorplan sizes
---------------

The die is 1.6 times as wide as it is tall, at a starting utilization of 54%
of the core, fixed at RTL freeze from the synthesized cell area and the macro
area.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - fakeram_256x128
     - 16.72 x 84.00
     - 4
     - 5,618
   * - fakeregfile_128x64
     - 8.36 x 33.60
     - 4
     - 1,124
   * - fakeregfile_64x64
     - 8.36 x 28.00
     - 1
     - 234
   * - fakeram7_64x256
     - 33.25 x 46.80
     - 1
     - 1,556
   * - total
     -
     - 10
     - 8,532

The core area is ``(cell area + 8,532 um2) / 0.54``, its height
``sqrt(area / 1.6)`` and its width 1.6 times that. The height is then rounded
to the nearest multiple of eight rows (2.16 um), which keeps the macros' M4
pins on track when they are flush with the north edge, and the width is set
to hold the area. With 7,619 um2 of synthesized
cells at EQ_TAPS 3 this gives a core of 219.78 x 136.08 um (1.615:1) at
54.0%, which ``flow/die.mk`` records. The die adds 3.456 um on each side in x
and 2.16 um in y, for an outline of 226.692 x 140.400 um and a die area of
31,827.6 um2.

The RTL is frozen at commit 0bb05f6, whose synthesis gives 7,563 um2 of
cells. The same derivation would narrow the core by 0.76 um (0.3%). The
outline above is kept, at a starting utilization of 53.8%.

Synthesis maps each prefix adder in an ABC run of its own, because ABC's
area recovery on the flat design slowed every adder whose path was shorter
than the worst one. The netlist then has 8,763 um2 of cells, which
fill 57.8% of the same core at the start of placement.

The macro placement fixes the channels. Every macro pin edge faces 24 um of
rows, 4 um more than the 20 um minimum, and every macro is flush with a core
edge or at least 14 um from it. The two
window columns with the channel between them take 40.7 um of the west edge.
Along the north edge, the window columns, the four decision macros (66.9 um)
and one pin channel take 131.6 um of the core width. Of the 88.2 um left,
the first pass gets at least 30 um between the window and the neighbor pair
and the channel between the two decision pairs at least 40 um, and the
remaining 18.2 um is shared 45%, 35% and 20% between them and the output
stage at the east edge. The tap store (33.25 um wide) stands flush with the
south edge in the channel between the decision pairs, clear of both, and the
phase history stands west of it, each with its pin channel toward the logic
that reads it.

The decision macros are 84 um tall (311.1 rows), so flush with the north edge
means less than one row from it, with the sliver blocked. Because the tap
store's pins face west or east in R0 or MY, it stands in a column clear of the
decision arrays (46.8 + 84 + 14 um exceeds a core of about 132 um).

Spare cells
~~~~~~~~~~~

Release 1.4 carries spare cells in the base layers, so that the next change
can be made in the metal layers alone. They are grouped in clusters of 26
spare cells, each cluster three rows tall and about 4 um wide, with one
tie-low cell in each of its rows. Release 1.3's change, synthesized, took 86
cells: 14 inverters, 21 buffers, 23 AND and OR gates of two to five inputs,
13 NAND2 and NOR2, 11 AOI, OAI, AO and OA gates, one XOR, one XNOR and two
flops. Most of them copied address and state decodes that already exist in
the design. Made in metal alone, the change needs the two flops, one XOR for
the cause decode, two AO22 (the enable's hold mux and ``irq``), one AOI22
for the read data, one AOI21 for set and clear, three or four NAND2, two
NOR2 and three inverters, and one cluster holds that:

.. list-table::
   :header-rows: 1

   * - Cell
     - Per cluster
     - In the block
     - Use
   * - INVx1 (RVT)
     - 4
     - 184
     - polarity, and the select of a 2:1 mux
   * - BUFx2, BUFx4f (RVT)
     - 2, 1
     - 92, 46
     - a split fanout, a long route or a hold delay
   * - NAND2x1, NOR2x1 (RVT)
     - 3, 3
     - 138, 138
     - any function; with an inverter, AND and OR
   * - AOI21x1, OAI21x1 (RVT)
     - 1, 1
     - 46, 46
     - set and clear terms
   * - AOI22x1, OAI22x1 (RVT)
     - 2, 1
     - 92, 46
     - read data and enable terms
   * - AO22x1 (RVT)
     - 3
     - 138
     - a 2:1 mux with a spare inverter on the select, which the library
       lacks, or an AND-OR term
   * - XOR2x2, XNOR2x2 (RVT)
     - 1, 1
     - 46, 46
     - compares and code decodes
   * - SDFHx1 (LVT)
     - 2
     - 92
     - a new control or status bit, on the block's own flop
   * - TIEHIx1
     - 1
     - 46
     - a constant 1 for a gate that is taken for a simpler function
   * - TIELOx1
     - 3
     - 138
     - holds the inputs of one cluster row low

The gates are RVT, the flavor of about two thirds of the logic, and the flops
are the LVT scan flops of every other register. A cluster takes 3.25 um2
(12.04 um of row), and 46 clusters take 149.6 um2, which is 1.7% of
release 1.3's 8,933 um2 of standard cells and adds 0.5 points to the placed
utilization of the core. The spares have no timing path and never toggle,
and each cluster displaces less than 4 um2 of logic at its site, so routing
and timing see them as a slightly denser placement.

The clusters sit on a grid of 9 by 6 points at a 25 um pitch, centered on the
core. Each point takes a cluster at the nearest place within 15 um where all
three rows fit in free sites, clear of the macros' 2 um halos, of hard
blockages, of the clusters already placed and of the first 10 um in front of
every macro pin edge. That strip holds the macro pins' nets, their hold
buffers and the skew schedule's offset buffers, and a cluster there would
take their tracks and sites. The rest of the 24 um pin channels stays open to
spares, because in this floorplan the channels hold the first and second
pass: above 54 um the core is macros and pin channels from the window
columns to the east edge, and without spares there a register could be 80 um
from the nearest cluster. A reach of 15 um, beyond half the pitch, lets the
points on the decision pairs move into the channel between them, which then
holds two columns of clusters. 46 of the 54 points take a cluster, and the
8 others fall on the decision pairs and the tap store. Every register must
lie within 25 um of the center of a complete cluster.

Every spare input is tied to its row's tie-low cell and every output is
open. The gates, the tie cells and the tie nets are dont_touch and the cells
are placed FIRM, so that no repair, resizing, buffer removal or legalization
changes them. The spare flops have clock, data, scan input and scan enable on
the tie net. They sit on no clock leaf, so that they draw no clock power and
add no load to the tree. They are not dont_touch, because the clock tree
builder stops on a dont_touch flop (ODB-0370), and no other stage changes a
flop whose clock is tied. They are in no scan chain. The scan, clock gating,
Vt share, hold buffer and cell figures leave the spares out and give their
count apart. The scan and clock checks leave out a spare flop only while its
clock is on a tie net, so a spare that a change has clocked is checked like
any other register.

A change that takes a spare flop connects its clock pin to a leaf net of the
flop's own clock that is behind a gate whose enable covers every cycle in
which the flop must load (the ungated branch for sequencer, handshake and
synchronizer bits) and that is neither a memory's clock driver nor a
scheduled offset buffer. It then joins the flop to the nearest chain of its
clock or lists it as unscanned. A reset is taken as data, as in every
register outside the reset synchronizers, through a spare NOR2 or AOI21. No
spare has an asynchronous reset, so a change to a reset synchronizer needs
the base layers.

Every spare is named ``spare_cCC_rRR_KIND_N``, where ``CC`` and ``RR`` are the
grid column and row of its cluster, with tie-low cells ``spare_cCC_rRR_tie_R``
and tie nets ``spare_cCC_rRR_low_R`` for cluster row ``R``. The placement
stage creates them after global placement and scan stitching, ahead of every
repair and the clock tree.

Test
----

Scan replaces every flop except the reset synchronizer stages with ASAP7 SDFH
flops and stitches chains by placement: 16 on ``core_clk``, one on
``adc_clk`` and one on ``hclk``. No chain crosses a clock domain or ends on a
synchronizer's first stage. In both test modes ``test_mode`` holds the reset
synchronizers transparent and ``scan_en`` opens every clock gate.
``scan_out`` is tied low in the RTL until insertion.
