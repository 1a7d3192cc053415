Limequat-SRT interface manual
=============================

This manual gives what is seen at the ports and registers of ``limequat_srt``
in release 1.3.
The arithmetic behind the detector samples, the sequencer's states and the
effect of each reset are in the specification.

Ports
-----

Every port belongs to one interface, and each interface sits on one edge of
the block. Valid/ready ports follow the usual rule: a transfer happens on a
rising clock edge where valid and ready are both high, and valid, once
asserted, holds with its data until ready.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``adc_clk``
     - in
     - 1
     -
     - sample clock, forwarded with the samples, 1.0 GHz
   * - ``adc_rst_n``
     - in
     - 1
     - async
     - ADC-side reset, active low
   * - ``adc_valid``
     - in
     - 1
     - adc_clk
     - high with each cycle of samples of a sector, rising with sample 0
   * - ``adc_data_a``
     - in
     - 16
     - adc_clk
     - reader A, two samples, the earlier in bits 7:0
   * - ``adc_data_b``
     - in
     - 16
     - adc_clk
     - reader B, two samples, the earlier in bits 7:0
   * - ``dec_valid``
     - in
     - 1
     - core_clk
     - decision word valid
   * - ``dec_ready``
     - out
     - 1
     - core_clk
     - decision word taken; low during a sector and in core reset
   * - ``dec_kind``
     - in
     - 1
     - core_clk
     - 0 neighbor-track array, 1 previous-attempt array
   * - ``dec_last``
     - in
     - 1
     - core_clk
     - last word of one array's load
   * - ``dec_data``
     - in
     - 128
     - core_clk
     - decisions, bit ``i`` of word ``w`` is sector bit ``128w + i``
   * - ``det_valid``
     - out
     - 1
     - core_clk
     - detector beat valid
   * - ``det_ready``
     - in
     - 1
     - core_clk
     - detector takes the beat
   * - ``det_last``
     - out
     - 1
     - core_clk
     - last beat of a sector, or the closing beat of an aborted one
   * - ``det_data``
     - out
     - 16
     - core_clk
     - two output samples, the earlier in bits 7:0
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.125 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 250 MHz
   * - ``hresetn``
     - in
     - 1
     - async
     - AHB-Lite reset, active low
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hready``, ``hwdata[31:0]``
     - in
     -
     - hclk
     - AHB-Lite subordinate inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - hclk
     - AHB-Lite subordinate outputs
   * - ``irq``
     - out
     - 1
     - hclk
     - interrupt, level, high while DONE or FAULT is set in both IRQ_STATUS
       and IRQ_ENABLE
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test: reset synchronizers transparent
   * - ``scan_en``
     - in
     - 1
     - static in a mode
     - scan shift enable, opens every clock gate
   * - ``scan_in[17:0]``
     - in
     - 18
     - per chain
     - chains 0 to 15 on core_clk, 16 on adc_clk, 17 on hclk
   * - ``scan_out[17:0]``
     - out
     - 18
     - per chain
     - chain outputs, tied low in the RTL and driven by the chains in the
       netlist

AHB-Lite transfers
------------------

The block is a 32-bit AHB-Lite subordinate in a 4 KB region. A transfer is
taken when ``hsel``, ``hready`` and ``htrans[1]`` are high. Only word
transfers (``hsize = 2``) at word-aligned addresses are accepted. A transfer
of another size, to an unmapped address, or refused by the rules below gets a
two-cycle ERROR response (``hreadyout`` low with ``hresp`` high, then both
high). Writes to read-only bits are ignored. Reads of write-only registers
return 0.

Writes to CMD and TAPCMD are held in at least one wait state (``hreadyout``
low) until the core has acted on them. A CMD write with neither command bit
set is held for one wait state and has no effect. Every other transfer
completes with no wait state. Bits not named in the register table read as 0.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 16 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4C535254
     - block identifier
   * - 0x004
     - CMD
     - WO
     - 0
     - [0] START, [1] ABORT
   * - 0x008
     - LENGTH
     - RW
     - 0
     - [16:0] samples per reader ``L``
   * - 0x00C
     - TAPSEL
     - RW
     - 0
     - [5:0] ENTRY used at start, [8] WRITEBACK enable
   * - 0x010
     - STATUS
     - RO
     - 0
     - [0] BUSY, [1] CORE_RESET, [6:4] CAUSE of the last sector
   * - 0x014
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] DONE, set when a sector ends

       [1] FAULT (release 1.3), set when a front-end fault ends a sector
   * - 0x018
     - IRQ_ENABLE
     - RW
     - 0
     - [0] DONE

       [1] FAULT (release 1.3)
   * - 0x020
     - BEATS
     - RO
     - 0
     - [16:0] beats taken by the detector in the last sector, closing beat excluded
   * - 0x024
     - PHASE
     - RO
     - 0
     - [15:0] ``tau[L/2-1]``, the offset of the last pair of a complete sector, sign-extended to 32 bits. After an abort it holds the offset of the last pair read (0 if none), which depends on timing
   * - 0x040 to 0x05C
     - TAPDATA0 to TAPDATA7
     - RW
     - 0
     - TAPDATAi holds bits ``[32i+31:32i]`` of a tap-set entry
   * - 0x060
     - TAPCMD
     - WO
     - 0
     - [5:0] ENTRY, [8] WRITE

BEATS and PHASE change only when a sector's status arrives, at the same edge
as STATUS.CAUSE.

Commands
~~~~~~~~

CMD.START requests a sector with the current LENGTH and TAPSEL. The write is
held until the sequencer answers. It completes with OKAY if the sector starts
and with ERROR if it is refused. STATUS.BUSY is high from the accepted start
until the sector's status arrives, and STATUS.CAUSE then holds the cause of
its end. IRQ_STATUS.DONE is set at the same time. After ``hresetn``,
STATUS.BUSY reads 0 until the next accepted start, also while the aborted
sector waits for its closing beat to be taken, and a START in that time is
refused.

CMD.ABORT ends an active sector with cause 1. It completes with OKAY, also
when no sector is active, in which case it has no effect. A write of both
bits is answered as an ABORT. It starts no sector and aborts an active one,
and a write of neither bit has no effect.

TAPCMD with WRITE = 1 writes TAPDATA0 to TAPDATA7 to the entry, and with
WRITE = 0 reads the entry into them. The write is held until the access has
completed. START, ABORT and TAPCMD get ERROR while the core is in reset
(STATUS.CORE_RESET high), and a command waiting for the core when the core
reset asserts is answered with ERROR.

Interrupts
~~~~~~~~~~

IRQ_STATUS.DONE is set at the end of every sector. IRQ_STATUS.FAULT is set at
the same ``hclk`` edge when a front-end fault ended the sector, which is cause
2, 3, 4 or 5 (capture FIFO overflow, ``adc_rst_n``, late start or capture
gap). Causes 0, 1, 6 and 7 leave FAULT as it was. Each bit stays set until
software writes 1 to it, and a write clears only the bits written with 1.
``irq`` is high while a bit is set in both IRQ_STATUS and IRQ_ENABLE, and it
follows these bits at the same ``hclk`` edge.

Apart from such a write, only ``hresetn`` clears the two bits. A sector that
``hresetn`` aborts ends with cause 7, which sets DONE alone once the AHB side
is out of reset. A core reset ends an active sector with cause 6, which sets
DONE and leaves FAULT as it was, and an ADC reset ends it with cause 3, which
sets both. A status that is still on its way to ``hclk`` when the core reset
asserts is dropped, so such a sector also ends with cause 6 and FAULT is not
set. The same holds for a sector that ``hresetn`` aborted, if the core reset
asserts before its closing beat is taken or before its status reaches
``hclk``, also when ``hresetn`` asserted before the START's answer did.
``hresetn`` and ``adc_rst_n`` abort a sector only until it leaves the
sequencer's RUN state. A sector that has already taken its last beat or
been aborted keeps its recorded cause, and FAULT follows that cause. Its
status is reported once the AHB side is out of reset if the register file
has not taken it yet. A status that the register file takes in the ``hclk``
cycle in which ``hresetn`` asserts can be reported again after the reset,
and one taken earlier is cleared.

Between sectors
---------------

Between sectors only the sequencer, the synchronizers, the command and status
handshakes and the read side of the capture FIFO run on ``core_clk``, with
the register file on ``hclk`` and the capture control and the FIFO's write
side on ``adc_clk``. The rest of the core sits behind five clock gates, which
open as below. A sector runs while the sequencer is in its ARM, RUN or FLUSH
state, and every gate is also open while the core is in reset or ``scan_en``
is high.

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - Gate
     - Clocks
     - Open while
   * - ``u_gate_window``
     - window writer, sample window
     - a sector runs, or the writer has a word to write
   * - ``u_gate_first``
     - first pass, phase history write port
     - a sector runs
   * - ``u_gate_second``
     - second pass, phase history read port
     - a sector runs
   * - ``u_gate_decision``
     - decision loader and readers, decision arrays
     - ``dec_valid`` is high, a decision word is being written, or a sector
       runs
   * - ``u_gate_tap``
     - tap store
     - a tap-set load, a write-back or a TAPCMD access is requested or in
       progress

With ``dec_valid`` low and no TAPCMD access, none of the gated units is
clocked between sectors. The specification limits the
standard-cell power in this state to 15% of the power during a sector, and
the verification document describes how it is measured.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - TAPCMD and the sequencer's load at start
     - The sequencer goes first, and the TAPCMD access waits. A TAPCMD
       access to the entry being loaded completes after the load, so the
       sector uses the entry as it was before that write.
   * - TAPCMD and the end-of-sector write-back
     - The write-back's read, merge and write are one operation, and a
       TAPCMD access waits until it ends. A write to the same entry during
       the sector keeps all its fields except the interference taps, which
       the write-back replaces.
   * - START during a decision load
     - A load in progress clears that array's loaded mark, so the start is
       refused. A load that ended with ``dec_last`` after fewer words than
       ``ceil(L/128)`` is refused too.
   * - Decision loader and bit readers
     - ``dec_ready`` is low during a sector, so the loader never meets the
       readers. The two readers of one array share its port, and the
       first-pass reader goes first.
   * - Window writer and read streams
     - A stream reads only words already written, and the writer overwrites a
       word only when no stream can still read it. The order of the three
       streams on the ports changes timing, never data.
   * - Phase history writer and smoother
     - The smoother reads only words already written, and the first pass
       overwrites a word only after the smoother has passed it.
   * - ABORT and the end of a sector
     - An ABORT that arrives after the last beat has been taken has no
       effect, and the sector ends with cause 0.
   * - Core reset and a waiting command
     - The command gets ERROR. If the sequencer accepted a START in that
       time, its sector ends with cause 6 when the acceptance reached
       ``hclk`` before the core reset did, and with no status otherwise.
   * - End of a sector and a write of 1 to IRQ_STATUS.DONE or FAULT at the
       same ``hclk`` edge
     - The set has priority, so a bit that the end of the sector sets stays
       set. A bit that it does not set is cleared by the write.
   * - Write of 1 to both IRQ_STATUS bits
     - Both bits are cleared at the same edge, except a bit that the end of a
       sector sets at that edge.
