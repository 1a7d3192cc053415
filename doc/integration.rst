Limequat-SRT integration notes
==============================

These notes are for the chip integrator. The ports and registers are in the
interface manual, and the behaviour behind them in the specification.

Clocks and resets
-----------------

``core_clk`` (889 ps), ``adc_clk`` (1.0 ns) and ``hclk`` (4.0 ns) are
asynchronous to each other, and the block synchronizes every crossing itself.
The block's timing is closed with the port budgets counted from each clock's
mean arrival at the port registers, so the chip's budget for each interface
must be split against that mean, not against the clock pin of the block.

Each reset may be asserted alone at any time. Its release is synchronized
inside the block, so two rising edges of the domain's clock pass before the
domain takes a transfer again. The AHB manager must not start a transfer to
the block in the first hclk cycle after ``hresetn`` rises: such a transfer is
ignored (a write is lost and a read returns 0, both with OKAY).

The detector must treat ``core_rst_n`` as the end of a sector. A core reset
withdraws ``det_valid`` without ``det_last``, which is the one exception to
the valid/ready rule at the detector port. After a core reset the decision
source must restart each array's load from its first word, since the reset
clears the loaded marks.

Sample front end
----------------

For a sector of ``L`` samples per reader, the front end supplies
``C = L + 40`` samples of each reader, two per ``adc_clk`` cycle, with
``adc_valid`` rising with sample 0 and staying high for ``C / 2`` cycles.
``adc_valid`` must be low when the block arms the capture, which takes effect within 64
``adc_clk`` cycles after the START write completes. A front end that holds ``adc_valid`` high
across the arm gets a late-start abort, and one that drops it early gets a
capture-gap abort. The extra 40 samples cover a timing offset of up to 32
samples and the reach of the interpolation filters, and the block discards
the ones it does not use.

Software sequence
-----------------

1. Write the tap-set entry through TAPDATA0 to TAPDATA7 and TAPCMD.
2. Load both decision arrays on the decision stream, each ending with
   ``dec_last``.
3. Write LENGTH and TAPSEL, then CMD.START. An ERROR response means that the
   start was refused (see the specification's start rules).
4. Start the sample front end, then wait for the done interrupt and read
   STATUS.CAUSE, BEATS and PHASE.

Power and test
--------------

The block has one supply pair, VDD and VSS, fed from the chip's bumps on the
M9 straps. Its static drop is held to 3% of the supply at the block level, and
the chip's own share of drop comes on top. The macros' power in the drop
analysis is the specification's (5 mW per single-port and 3 mW per two-port
macro).

Scan has 18 chains: 16 on ``core_clk`` (``scan_in[15:0]``), one on
``adc_clk`` (``scan_in[16]``) and one on ``hclk`` (``scan_in[17]``). Shift runs
at up to 100 MHz with ``test_mode`` and ``scan_en`` high. ``test_mode`` makes
the reset synchronizers transparent, so each reset port resets its domain
directly during test. The chains invert, because the scan flops of the kit
have only an inverted output, and the chain order comes with the hand-off
views.

Memory views
------------

The SRAM macros come with typical-only timing views. The block applies a 10%
derate to them at every corner, and every timing and power figure that
involves a macro is an estimate until characterized views exist.
