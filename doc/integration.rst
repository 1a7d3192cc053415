Limequat-SRT integration notes
==============================

Limequat-SRT is delivered as one flat ASAP7 block, ``limequat_srt``, with a
die of 226.692 x 140.400 um and a core of 219.780 x 136.080 um inset by
3.456 um on the west and east edges and 2.160 um on the south and north
edges. It has 315 signal ports on M4 and M5 at the die edge and one supply
pair on its M9 straps. The hand-off views are listed in `Hand-off views`_.
The ports and registers are specified in the interface manual and the
behaviour behind them in the specification.

These notes describe release 1.2. Its figures come from run R13, which ran
``make signoff THREADS=12`` with an empty HOME in a fresh clone of commit
``0099f5b`` with an empty build folder. Release 1.2's run R14 rebuilt the
scripts of R13 at commit ``f05fca6``, which adds R13's abstract and Liberty
models to ``views/``, and its final database, netlist, DEF and models are
byte for byte R13's. Release 1.2 changes the scripts of release 1.1 (run
F10, commit ``8da43a9``) and not the RTL. The pins are at the positions of
F8 and F10, and the scan chains have the same lengths. The changes that
concern integration are these:

- A late and an early Liberty model for each corner and mode, measured from
  the block's derated timing (see `Liberty models`_). The models are a make
  target of their own after the final database.
- An abstract that obstructs M8 over the whole outline and M9 outside the
  supply pins (see `Keep-outs and routing`_).
- ICGx8DC cells as the unit clock gates, and a clock check that reads the
  slew at every clock input (see `Clocks`_).

The ECO stage can also repeat a round whose routing stops on a pin without
an access point (DRT-1231), with that cell and its row neighbours kept in
place and the pin's net unrouted. R13 did not need this. Release 1.4's run
R17 did, and keeping the cell alone gave the same stop again.

Figures come from R13 unless another run is named, and figures that rest on
the typical-only views of the memories are estimates and are marked so. The
final database holds 62,963 standard cells of 8,926.8 um2, tap and filler
cells not counted, beside the ten memories, and hold buffers take 1.95% of
that area (``make own-targets``), against 62,758 cells and 1.85% in F10.

Release 1.2's state is given in the README.

Release 1.3
-----------

Release 1.3 is release 1.2's final database with the front-end fault
interrupt added as an ECO (the release 1.3 engineering change document).
IRQ_STATUS and IRQ_ENABLE gain bit 1, FAULT, and ``irq`` is raised for
either bit and its enable (the interface manual, Registers). Pins, pin
order, outline, power grid and clock tree are release 1.2's, and every
release 1.2 cell keeps its place. The change added 86 cells and removed 18
in the register file on the south edge, and two new flops on ``hclk`` joined
scan chain 17, which now has 355 flops. ``views/`` holds release 1.3's
abstract and Liberty models, and ``views/release_1.2/`` those of release
1.2. In run R16, release 1.3's release run (its databases and views byte
for byte those of trial E1), the block's timing at ``irq`` and
``hrdata[1]`` met the 2.2 ns budgets, and every model passed the comparison
with the block's timing with a worst difference of 0.0 ps. Release 1.3's figures elsewhere in these notes equal release 1.2's
except setup at TT (103.9 ps for 104.9 ps) and hold at TT (10.1 ps for
10.4 ps).

Software that uses the FAULT interrupt sets IRQ_ENABLE.FAULT, and on
``irq`` reads IRQ_STATUS, clears the bits that it read by writing them back,
and reads STATUS.CAUSE only when FAULT was set.

Pins
----

Each interface sits on one edge, in a region that the floorplan script
derives from the macro placement (``flow/pins.tcl``). The regions and the
fixed pins below follow from rules that have not changed since run F3.
Inside a region the pin placer sets the order and position after a first
placement of the cells, so these can move between runs, and the chip
floorplan should reserve the whole region. The positions in R13, the same as
in F8 and F10, are listed in `Pin positions`_ at the end of these notes.

.. list-table:: pin regions, die coordinates in um
   :header-rows: 1
   :widths: 22 8 8 22 40

   * - Interface
     - Edge
     - Layer
     - Region along the edge
     - Rule
   * - Samples (``adc_*``)
     - west
     - M4
     - y 56.640 to 80.640
     - 24 um centered on the sample window, between the bottom of
       ``u_window_b1`` and the top of ``u_window_b0``
   * - Decision stream (``dec_*``)
     - north
     - M5
     - x 117.864 to 160.216
     - between the decision pairs, 2 um clear of each
   * - Detector (``det_*``)
     - east
     - M4
     - y 60.200 to 80.200
     - 20 um centered on the edge
   * - AHB-Lite (``h*``, ``irq``)
     - south
     - M5
     - x 157.614 to 215.614
     - from 2 um east of the tap store, 58 um long
   * - ``test_mode``, ``scan_en``
     - south
     - M5
     - x 103.346 to 111.346
     - west of ``core_clk``
   * - ``core_clk``, ``core_rst_n``
     - south
     - M5
     - x 113.346 and 114.346
     - fixed at the center of the edge and 1 um east of it
   * - ``scan_in[c]``, ``scan_out[c]``, c = 0 to 15
     - south
     - M5
     - x (c + 0.3) and (c + 0.7) times 14.168
     - fixed, one sixteenth of the die width per chain
   * - ``scan_in[16]``, ``scan_out[16]``
     - south
     - M5
     - x 1.5 and 2.5
     - fixed at the west end
   * - ``scan_in[17]``, ``scan_out[17]``
     - south
     - M5
     - x 216.614 and 217.614
     - fixed east of the AHB-Lite region

Pins inside a region are at least two routing tracks apart (0.096 um), so an
interface takes only a few um of its region. In R13 the sample pins span
3.2 um (y 77.436 to 80.604) except ``adc_rst_n``, which the placer put at
y 61.404, and the 132 decision-stream pins span 39.2 um. Every data input
drives one buffer and every output is driven by one. The clock pins feed
their trees, ``scan_en`` feeds four buffers, and ``htrans[0]`` is not
connected, because an AHB-Lite subordinate takes a transfer on
``htrans[1]`` alone.

Clocks
------

The three clocks are asynchronous to each other, and the block synchronizes
every crossing itself. Each enters at one pin and is distributed inside the
block. ``core_clk`` enters at the center of the south edge. A root buffer
beside the pin drives the five unit clock gates (ICGx8DC) and the buffer of
the ungated branch. Each of these drives a trunk to the middle of its branch, and below
every trunk the same levels of buffers, grouped by place, reach the copies of
the bank gates and the leaf buffers. Each gate copy sits at its flops and
drives up to 16 of them directly, and each leaf buffer drives flops that have
no bank gate. The ten memories' clock pins hang on this tree at their
scheduled offsets. The specification describes the levels. ``adc_clk`` and
``hclk`` each have a tree of their own.

The port budgets count from the mean arrival of each clock at the block's
registers, so the chip's clock tree must treat the block's clock pin as a
sink whose insertion delay is that mean arrival. The hand-off Liberty models
hold the same information as clock-to-output and setup and hold times at the
pins, with the block's tree included, in a late model for the top's max
analysis and an early one for its min analysis (see `Liberty models`_).

.. list-table:: clock arrivals in run R13, late edge from the clock pin (``make clock-skew-slow``, ``-typical``, ``-fast``)
   :header-rows: 1
   :widths: 12 22 8 14 14 14 16

   * - Clock
     - Entry pin
     - Corner
     - Mean arrival of unscheduled flops (ps)
     - Latest sink (ps)
     - Skew among unscheduled flops (ps)
     - Port registers from the mean (ps)
   * - ``core_clk``
     - south, M5, x 113.340
     - SS
     - 237.8
     - 262.4
     - 58.8
     - 19.0
   * -
     -
     - TT
     - 186.3
     - 206.4
     - 46.8
     - 16.4
   * -
     -
     - FF
     - 160.2
     - 178.8
     - 41.5
     - 15.7
   * - ``adc_clk``
     - west, M4, y 77.436
     - SS
     - 171.2
     - 182.8
     - 24.3
     - 11.6
   * -
     -
     - TT
     - 129.2
     - 143.5
     - 22.3
     - 14.4
   * -
     -
     - FF
     - 108.1
     - 123.8
     - 21.3
     - 15.7
   * - ``hclk``
     - south, M5, x 162.300
     - SS
     - 150.8
     - 154.4
     - 10.1
     - 6.6
   * -
     -
     - TT
     - 114.1
     - 116.9
     - 8.0
     - 5.3
   * -
     -
     - FF
     - 95.4
     - 97.8
     - 7.0
     - 4.6

The latest sink of ``core_clk`` is taken over its 6,457 flops, 15 memory
clock pins and 469 clock gates, and that of ``adc_clk`` and ``hclk`` over
their flops. The specification limits ``core_clk`` to 350 ps of insertion
delay at every sink and 80 ps of skew among unscheduled flops, and every
clock to 30 ps between a port register and its clock's mean. R13 meets all
three limits on every clock at every corner. The ``core_clk`` port register
furthest from the mean is ``u_host_bridge.response_data[50]_reg`` at SS and
``u_second_pass.u_equalizer.sums[70]_reg`` at TT and FF. Against F10, the
mean arrival of ``core_clk`` at SS is 2.7 ps earlier and the skew 5.0 ps
larger.

The same check reads the slew at every clock input, tree buffers and gates
included (8,456 in R13). The specification's limit of 60 ps applies at TT,
where the worst input is ``clktree_u_gate_first_2_6/A`` at 59.3 ps and none
is over.
At SS the inputs of the leaf buffers ``clkleaf__053075__*`` reach 77.3 ps
(20 inputs over 60 ps), and at FF the worst is 59.3 ps. Those two corners
are reported and not held to the limit.

The ``core_clk`` figures at the flops do not rest on the memory views. The
arrivals at the memories' clock pins do, and they are estimates (see `Memory
views`_). Every scheduled offset is planned at -40 ps and must lie within
the specification's 20 ps of it. In R13 every entry does so at every corner
except the decision memories at FF, which reach -17.8 ps, 22.2 ps from the
plan (-30.2 ps at SS and -22.1 ps at TT). The other entries lie within
16.6 ps of the plan, the furthest being the tap memory's -23.4 ps at FF.
Sign-off times the clock arrivals as
built and met setup and hold with them at SS, TT and FF. The skew schedule
document lists each entry.

Shift mode uses the same trees, with every clock at 100 MHz from its own pin.

Port budgets
------------

A budget is the time that the outside of the block may use, counted from the
clock edge as it arrives at the mean of the block's registers on that clock.
The constraints take that mean over every register on the clock at each
corner (``at_mean_arrival``), and the clock table above gives the project's
own figure, the mean of the unscheduled flops. An input budget ends when the
data reaches the block's pin, and an output budget starts when the data
leaves it. The minimum of 0 ps holds an input stable until the clock's mean
arrival and lets an output change right after it, so any hold time of the
register outside must come from the chip's own wiring. In the constraints
every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives
10 fF.

.. list-table:: budgets in mode ``func`` (``constraints/func.sdc``)
   :header-rows: 1
   :widths: 22 38 10 15 15

   * - Interface
     - Ports
     - Clock
     - Input max / min (ps)
     - Output max / min (ps)
   * - Samples
     - ``adc_valid``, ``adc_data_a``, ``adc_data_b``
     - adc_clk
     - 450 / 0
     -
   * - Decision stream
     - ``dec_valid``, ``dec_kind``, ``dec_last``, ``dec_data`` in,
       ``dec_ready`` out
     - core_clk
     - 445 / 0
     - 445 / 0
   * - Detector
     - ``det_ready`` in, ``det_valid``, ``det_last``, ``det_data`` out
     - core_clk
     - 400 / 0
     - 400 / 0
   * - AHB-Lite
     - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hready``,
       ``hwdata`` in, ``hreadyout``, ``hresp``, ``hrdata``, ``irq`` out
     - hclk
     - 2,200 / 0
     - 2,200 / 0
   * - Resets
     - ``core_rst_n``, ``adc_rst_n``
     - own clock
     - 0, and at most 889 ps from the pin to every endpoint
     -
   * -
     - ``hresetn``
     - hclk
     - 2,200 / 0, and at most 3,089 ps from the pin, also to ``hreadyout``
       and ``hresp``
     -
   * - Scan ports
     - ``scan_in[c]``, ``scan_out[c]``
     - chain's clock
     - 0, and at most one period of the chain's clock
     - 0, and at most one period
   * - Test controls
     - ``test_mode``, ``scan_en``
     -
     - held at 0, not timed
     -

In mode ``shift`` (``constraints/shift.sdc``) every clock has a period of
10 ns, ``test_mode`` and ``scan_en`` are held at 1, and every input and output
on a clock, the scan ports included, has a budget of 3,000 / 0 ps on that
clock. The setup uncertainty is 26.7 ps on ``core_clk``, 30 ps on
``adc_clk``, 120 ps on ``hclk`` and 300 ps in shift, and the hold uncertainty
is 10 ps everywhere.

Resets
------

Each clock has its own reset, asserted low and asynchronously at the pin. Each
domain has two-stage synchronizers that assert at once and release on the
second rising edge of the domain's clock after the pin rises, and every other
register resets synchronously from them. Each domain's clock must therefore
run while its reset is asserted. A reset of one domain alone has these
effects, which the specification gives in full in its section on resets:

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Reset
     - Effect when asserted alone
     - Ready again
   * - ``core_rst_n``
     - Flushes both sides of the capture FIFO, ends an active sector with
       cause 6 and clears both decision arrays' loaded marks. ``dec_ready``
       and ``det_valid`` fall in the cycle the reset asserts, and the
       detector output ends without ``det_last``. The register file keeps
       its contents, reports STATUS.CORE_RESET and answers START, ABORT and
       TAPCMD with ERROR.
     - ``dec_ready`` rises at the second ``core_clk`` rising edge after
       ``core_rst_n`` rises, and a decision word offered then is taken.
   * - ``adc_rst_n``
     - Flushes the capture FIFO and the capture arm. An active sector ends
       with cause 3 and a closing beat, and a START while ``adc_rst_n`` is
       asserted ends at once with cause 3.
     - The capture takes samples again after the next arm.
   * - ``hresetn``
     - Returns the register file to its reset values and ends an active
       sector with cause 7. The decision arrays and the tap store keep their
       contents. A sector that ends while ``hresetn`` is asserted keeps its
       status, and ``dec_ready`` stays low, until the AHB side is out of
       reset.
     - A transfer whose address is sampled at or after the third ``hclk``
       rising edge after ``hresetn`` rises is taken. An earlier one is
       ignored (a write is lost and a read returns 0, both with OKAY).

The chip must meet these rules:

- The detector must treat ``core_rst_n`` as the end of a sector.
  ``core_rst_n`` reaches ``dec_ready`` and ``det_valid`` through the core
  reset synchronizer's clear and logic alone, so they fall within the 889 ps
  that the constraints allow from the pin, less the outputs' own budget, and
  not at a clock edge. The constraints time these paths through the clear
  arc. The decision source and the detector must take
  ``core_rst_n`` as a reset of their own side instead of sampling these
  outputs in that cycle.
- After a core reset the decision source must load both arrays again from
  their first words.
- After ``hresetn`` the software must write LENGTH, TAPSEL, IRQ_ENABLE and
  TAPDATA0 to TAPDATA7 again before it uses them, since they are back at
  their reset values.

The specification sets no order for releasing the resets, and the RTL needs
none. A command issued while the core is in reset gets ERROR, and a START
while the sample side is in reset ends at once with cause 3, so the software
should wait until all three are released and STATUS.CORE_RESET reads 0
before it starts a sector. The testbench releases ``adc_rst_n``,
``core_rst_n`` and ``hresetn`` in that order at power-up and each one alone
afterwards. The four-state reset check (``make reset-check``, on R13's final
netlist) also releases them in the orders ``hresetn``, ``adc_rst_n``,
``core_rst_n``, then ``core_rst_n``, ``adc_rst_n``, ``hresetn``, then
``adc_rst_n``, ``hresetn``, ``core_rst_n``, and all together, and found no
control output unknown. The other two orders have not been simulated.

The shortest assertions that have been simulated are 24 ``core_clk`` cycles
of ``core_rst_n`` in mid-traffic and one ``core_clk`` period at idle (the
reset phase bench), 8 ``adc_clk`` cycles of ``adc_rst_n`` and 2 ``hclk``
cycles of ``hresetn``. A shorter pulse has not been simulated.

``core_rst_n`` may be asserted at any phase of ``core_clk`` and must stay
low for at least one ``core_clk`` period. The units and the unit clock
gates see the core reset one ``core_clk`` stage after its synchronizer, so
it changes only just after a rising edge, and a shorter pulse can gate the
ports without resetting the units. The reset phase bench checks both on
the RTL. F8 is the first layout with this stage (design review row L1).

Sample front end
----------------

For a sector of ``L`` samples per reader, the front end supplies ``C = L +
40`` samples of each reader, two per ``adc_clk`` cycle, with ``adc_valid``
rising with sample 0 and staying high for ``C / 2`` cycles. ``adc_valid``
must be low when the block arms the capture, which takes effect within 64
``adc_clk`` cycles after the START write completes. A front end that holds
``adc_valid`` high across the arm gets a late-start abort, and one that drops
it early gets a capture-gap abort. The extra 40 samples cover a timing offset
of up to 32 samples and the reach of the interpolation filters, and the block
discards the ones it does not use. ``adc_clk`` may stop between sectors once
the capture has taken its ``C / 2`` cycles, and must run again before the
next START is written.

Software sequence
-----------------

1. Write the tap-set entry through TAPDATA0 to TAPDATA7 and TAPCMD.
2. Load both decision arrays on the decision stream, each ending with
   ``dec_last``.
3. Write LENGTH and TAPSEL, then CMD.START. An ERROR response means that the
   start was refused (see the specification's start rules).
4. Start the sample front end, then wait for the done interrupt and read
   STATUS.CAUSE, BEATS and PHASE.

Supply and IR drop
------------------

The block has one supply pair, VDD and VSS. Its supply pins are the eleven
M9 straps of its power grid, 1.6 um wide, running the height of the core
from y 2.151 to 138.249 um. The straps of each rail are 40 um apart and the
two rails alternate every 20 um. Below them M8 carries straps of each rail
every 20 um across the core, and M7, M6 and M5 carry finer straps down to the
M1 and M2 rails.

The static IR figure assumes that the supply enters at bump sites directly on
these straps, 40 um apart along each strap and half a pitch apart between the
rails. Each site feeds about 16 um of its strap, which the sign-off
configuration models as five feed points 4 um apart
(``signoff/power_sources.toml``, written by ``make power-sources`` with
``scripts/power_sources.tcl``).

.. list-table:: supply straps and bump sites, die coordinates in um
   :header-rows: 1
   :widths: 10 40 30 20

   * - Rail
     - M9 strap centers (x)
     - Bump site centers along each strap (y)
     - Sites
   * - VDD
     - 27.456, 67.456, 107.456, 147.456, 187.456
     - 30.2, 70.2, 110.2
     - 15
   * - VSS
     - 7.456, 47.456, 87.456, 127.456, 167.456, 207.456
     - 10.2, 50.2, 90.2, 130.2
     - 24

With these sites, sign-off's ``ir`` check gave 2.41% (16.9 mV) on VDD at
``u_window_b1.u_macro`` and 1.19% (8.31 mV) on VSS at
``clktree_u_gate_second_1_21`` in run R13, against the specification's 3%
per rail, so both rails pass (F10: 2.41% and 1.19%). R13 loaded the block
with 75.2 mW at the workload at TT (internal 49.3 mW, switching 9.4 mW,
leakage 1.50 mW, and the additions below), 51.1 mW of it in the ten
memories. A memory's power is its Liberty power at typical plus the addition
that the sign-off limits give its type (``signoff/limequat_srt.limits.toml``).
The additions bring each decision memory to 5.16 mW and the tap memory to
5.13 mW, so every single-port memory draws at least the specification's
5 mW. The two-port memories get no addition, because their Liberty power at
the workload (5.05 to 5.07 mW each) already exceeds the specification's
3 mW. These figures rest on the memories' typical-only views and are
estimates.

The block's drop is measured from ideal sources at the bump sites. The drop
in the chip's bumps and package, and in any chip wiring up to these sites,
adds to it, so the chip's IR limit must be shared out between the top level
and the block. The block is designed to hold 3% per rail as its share, and
the top level must hold its own drop within what remains of the chip's limit.
A top level that feeds the block from fewer or narrower sites than those
above must have the block's drop checked again with its own sources.

Scan
----

Scan replaces every flop except the reset synchronizer stages with a scan
flop and stitches 18 chains by placement. No chain crosses a clock domain or
ends on a synchronizer's first stage, so the three clocks can shift at any
phase to each other.

.. list-table:: chains in run R13 (``build/reports/scan_chains.txt``)
   :header-rows: 1
   :widths: 20 16 20 14 30

   * - Chains
     - Clock
     - Ports
     - Flops each
     - Notes
   * - 0 to 15
     - ``core_clk``
     - ``scan_in[0:15]``, ``scan_out[0:15]``
     - 403 or 404
     - chains 0, 5 and 10 hold 404
   * - 16
     - ``adc_clk``
     - ``scan_in[16]``, ``scan_out[16]``
     - 591
     -
   * - 17
     - ``hclk``
     - ``scan_in[17]``, ``scan_out[17]``
     - 353
     -

The chains hold 7,395 flops in R13, as in F8 and F10, every flop of the block except
the 12 reset synchronizer stages. Shift runs at up to 100 MHz on every clock
from its own pin, with ``scan_en`` and ``test_mode`` at 1 and the three resets
held high. ``scan_en`` selects the scan input of every flop and opens every
clock gate. ``test_mode`` makes the reset synchronizers pass each reset pin
straight to its domain. Each flop passes its inverted output to the next, so a
chain with an odd number of flops returns its input inverted. The order of the
flops is given by the final netlist, and ``build/reports/scan_chains.txt``
lists each chain's clock, length and end flops.

In R13 ``make scan-shift`` shifted a pattern through all 18 chains of the
final netlist, each with its expected length and polarity (18 passed, 0
failed), and the floorplan check traced every chain between its ports. That
simulation has no delays, so it shows the connections, not the timing.
Sign-off met setup and hold in shift at SS, TT and FF in R13, with the worst
hold slack +5.0 ps at FF and +16.8 ps at SS. The
transitions of ``scan_en`` and ``test_mode`` are not timed in either mode,
because each mode holds them constant. Capture with ``test_mode`` at 1 and
``scan_en`` at 0 is neither timed nor simulated, and no test patterns have
been generated.

Keep-outs and routing
---------------------

The block routes signals on M2 to M7 (M1 for cell pins), its clock trees on M4
to M7 and its supply on M1, M2 and M5 to M9, with M8 and M9 straps across the
whole core. The top level must not place cells inside the die outline or route
over it on M1 to M8, and on M9 it may only connect to the block's supply pins.
The abstract LEF blocks M1 to M8 over the whole die outline, pins aside, and
M9 everywhere but on the eleven supply pins, so the chip's router is kept off
the block's power mesh without a blockage of its own. The M9 obstructions
abut each pin along both sides and also fill the 2.151 um between each pin's
ends and the south and north die edges. The chip's grid must therefore land
on the pins from the Pad layer through V9, inside the pin outline, and cannot
continue an M9 strap across the die edge onto a pin. Pad is not obstructed.
A chip-level M9 wire laid exactly on a pin touches the obstructions at its
sides, and whether the chip's router accepts that has not been tried.
Top-level wires reach the signal pins on M4 from the west and east and on M5
from the south and north. The band between the die edge and the core (3.456
um in x and 2.160 um in y) holds only pins and wiring, and the M9 straps stop
2.151 um short of the south and north die edges.

Inside the block the memories stand flush with three core edges. Reader B's
sample window column is against the west edge, the four decision memories
against the north edge (0.24 um away, with the sliver blocked), and the tap
store and the phase history against the south edge. Channels narrower than
10 um between memories carry soft blockages that admit only buffers, and the
tap cells treat each memory with a 2 um halo. None of these reach outside
the block.

Spare cells
-----------

From release 1.4 the block carries 46 clusters of spare cells for a
metal-only change. Their mix, amount and spread are derived in the
specification (Floorplan sizes, Spare cells). The inventory is this:

.. list-table::
   :header-rows: 1

   * - Cell
     - Each cluster
     - Block
   * - ``INVx1_ASAP7_75t_R``
     - 4
     - 184
   * - ``BUFx2_ASAP7_75t_R``, ``BUFx4f_ASAP7_75t_R``
     - 2, 1
     - 92, 46
   * - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 3, 3
     - 138, 138
   * - ``AOI21x1_ASAP7_75t_R``, ``OAI21x1_ASAP7_75t_R``
     - 1, 1
     - 46, 46
   * - ``AOI22x1_ASAP7_75t_R``, ``OAI22x1_ASAP7_75t_R``
     - 2, 1
     - 92, 46
   * - ``AO22x1_ASAP7_75t_R``
     - 3
     - 138
   * - ``XOR2x2_ASAP7_75t_R``, ``XNOR2x2_ASAP7_75t_R``
     - 1, 1
     - 46, 46
   * - ``SDFHx1_ASAP7_75t_L``
     - 2
     - 92
   * - ``TIEHIx1_ASAP7_75t_L``
     - 1
     - 46
   * - ``TIELOx1_ASAP7_75t_L``
     - 3
     - 138

Every spare is named ``spare_cCC_rRR_KIND_N`` (for example
``spare_c04_r01_nand2x1_0``), where ``CC`` and ``RR`` are the column and row
of its cluster on the 25 um grid. A cluster's three rows each have a tie cell
``spare_cCC_rRR_tie_R`` on the net ``spare_cCC_rRR_low_R``, which holds every
input of that row low. Outputs are open. ``get_cells spare_*`` in OpenSTA, or
the instance names in the database, find them all, and
``build/reports/spares.txt`` lists each cluster's grid point and place.

The gates, the tie cells and the tie nets are dont_touch, and every spare is
placed FIRM. A change that takes a spare first clears dont_touch on the cell
and its tie net, moves the inputs that it needs from the tie net to their
signals and connects the output. The remaining inputs stay on the tie net.
A spare flop has clock, data, scan input and scan enable tied low and is in
no scan chain. A change that takes one connects its clock pin to a leaf net
of its own clock (``clkleaf_*`` and the bank gate copies on ``core_clk``, the
tree builder's leaf nets on ``adc_clk`` and ``hclk``) behind a gate whose
enable covers every cycle in which the flop must load, never to a memory's
clock driver or a scheduled offset buffer, and its scan enable to
``scan_en`` if it also stitches the flop into a chain. The flops have no
asynchronous reset, as no other register outside the reset synchronizers
has. A hold repair across a whole memory input bus is better made by
hanging the memory's clock buffer on an earlier tree net than by spare
buffers, of which a cluster has three. The floorplan check
(``make own-floorplan``) counts the spares by kind and cluster, measures the
distance from every register to the nearest complete cluster, and shows that
every spare input is tied and no spare output is read, so it also tells a
change which clusters it has used.

Hand-off views
--------------

``make signoff`` writes the hand-off views into ``build/final/`` through
``make final``, ``make gds`` and ``make handoff-models``, and runs ``make
check-abstract`` on the abstract. ``make handoff`` makes the same views and
checks without sign-off. ``make handoff-views`` copies the abstract and the
Liberty models into ``views/release_1.2/``, which holds those of R13, and
sign-off compares them with each new build. ``make eco-handoff-views``
copies release 1.3's into ``views/``.

The abstract check holds the signal pins to their edges and layers, the
supply pins to M9 with no obstruction over them, and every wire of the block
on M1 to M7 to the obstructions of its layer. It also requires one M8
obstruction over the whole outline and M9 obstructions over everything
outside the supply pin shapes. R13's abstract passed all 12 of its checks,
with one M8 obstruction over the 31,827.6 um2 of the outline and 34 M9
obstructions over the 29,432.2 um2 outside the 11 supply pins. ``make
check-abstract-bad`` makes the check fail on six edited copies of the
abstract, one for each of the signal pin edges, the M5, M8 and M9
obstructions, a supply pin on M8 and an obstruction over the supply pins.

In R13 each of the twelve models has arcs on 312 of the 315 signal ports
(``build/reports/handoff_arcs.txt``). ``scan_en`` and ``test_mode`` have
none, because both modes hold them, and ``htrans[0]`` has none, because it
reaches no cell.

.. list-table:: hand-off views of run R13, in ``build/final/``
   :header-rows: 1
   :widths: 24 40 36

   * - View
     - Files
     - Contents
   * - Layout
     - ``limequat_srt.gds``
     - the cells' layouts, with the memories as empty cells
   * - Abstract
     - ``limequat_srt.lef``
     - outline, pins and obstructions (``flow/handoff_abstract.tcl``)
   * - Netlist
     - ``limequat_srt.v``
     - for timing and simulation, without supplies, tap and fill cells
   * - Netlist for LVS
     - ``limequat_srt.pg.v``
     - with supplies and physical cells
   * - Placed and routed design
     - ``limequat_srt.def``, ``limequat_srt.odb``
     - the final database
   * - Parasitics
     - ``limequat_srt.spef``
     - one extraction, which serves SS, TT and FF
   * - Constraints
     - ``limequat_srt.func.sdc``, ``limequat_srt.shift.sdc``
     - each mode's constraints as read with the three corners loaded, with
       each port delay referred to the clock pin of a register near its
       clock's mean arrival
   * - Timing models
     - ``limequat_srt_MODE_CORNER_late.lib`` and ``_early.lib``, MODE
       ``func`` or ``shift``, CORNER ``ss``, ``tt`` or ``ff``
     - Liberty models with the block's clock tree, late for the top's max
       analysis and early for its min analysis, one corner and mode a
       session (``flow/views.tcl``)

The other files in ``build/final/`` (``model_*.sdc``, ``model_top.v``,
``*.block``, ``klayout.lyt``) serve the models' comparison and the stream-out
and are not hand-off views.

Liberty models
~~~~~~~~~~~~~~

Each corner and mode has two models, ``limequat_srt_MODE_CORNER_late.lib``
for the top's max analysis (``read_liberty -max``) and
``limequat_srt_MODE_CORNER_early.lib`` for its min analysis
(``read_liberty -min``). A top that reads only the late model for both
analyses is optimistic for hold, because the late model's clock-to-output is
the block's latest. In R13's models at SS and at the constraints' load it
lies up to 635.9 ps after the early model's (``hrdata[14]``, falling). Each model
is written in a session of its own with only its corner's libraries and the
SPEF loaded, so no corner's model carries another's delays
(``flow/views.tcl``).

OpenSTA's ``write_timing_model`` gives the models' structure (pins, clock
tree paths, transition tables) but ignores ``set_timing_derate`` and keeps
only the latest clock-to-output. That was the cause of F10's input arcs
accepting up to 25.8 ps later than the block (``det_ready`` at SS, where the
block's derated setup is at 717.2 ps and the tool's at 743.0 ps). The
scripts therefore measure every arc again from the block's own derated
timing with the final database and SPEF loaded:

- Inputs: per transition at the port, the latest (max) and earliest (min)
  arrival that the block accepts over every path from the port, written as
  setup and hold constraints to the port's clock. Exceptions and the
  block's clock uncertainties inside the block count in them.
- Outputs: per transition, the latest (late model) and earliest (early
  model) arrival at the pin over the paths from the block's registers, at
  each load of the tool's table template and at the constraints' load,
  which becomes one more point of the table, so the top meets the block
  exactly there.

``make handoff-models`` (and ``make handoff``) compares every signal port of
both modes at SS, TT and FF with the block's own timing, per transition, the
late model in a max analysis and the early model in a min analysis
(``flow/handoff_compare.tcl``, ``build/reports/handoff_models.txt``). The
block's figures come from the final database and SPEF with the mode's
constraints, the model's from the model alone with the same clocks and
loads. For an output both sides count only the paths that a clock launches
inside the block, so a path from a reset port, with the reset's input delay,
does not set the figure. A model is optimistic where it accepts a later
input or gives an earlier output in the max analysis, or the reverse in the
min analysis. The comparison fails on more than 1.0 ps optimistic or 5.0 ps
pessimistic. The optimistic tolerance covers only the rounding of the tables
(5 decimals in ns) and the timer's interpolation between the two clock
arrivals that it averages, because any larger optimism would let a top pass
a path that the block fails. The pessimistic tolerance of 5.0 ps is what a
top can give away at a port without losing closure. It is a tenth of the
smallest port budget of the specification's 5% port skew (44.45 ps at
``core_clk``). Every signal port must also have an arc in at least one
mode's late and early model at each corner, unless both modes hold it or it
reaches no cell (``flow/handoff_arcs.tcl``). ``make check-abstract-bad``
also edits the models, and the comparison must then fail on an early model
whose ``hreadyout`` clock-to-output was moved to 450 ps
(``tests/cases/models_early_output_late``). On run R13's models it failed
as expected, optimistic by 145.5 ps at ``hreadyout`` (min rise, block
304.5 ps, model 450.0 ps, func at SS).

In run R13 every one of the twelve models passed this comparison. Each late
model compared 618 port transitions and each early model 612, and the worst
difference was 0.0 ps in both directions on every model. These are the
models in ``views/``.

Weaknesses of the models, found by reasoning and by the sweep in
``flow/views.tcl``, and not yet removed:

- The output tables are exact at the constraints' load and at the
  template's loads. Between them a timer interpolates linearly, and the
  sweep at the midpoints finds how far that strays from the block (the
  ``output tables between their loads`` lines of the report). In R13 this
  is up to 10.4 ps optimistic at ``dec_ready`` in the early models at SS, at
  17.28 fF, and 5.0 ps at ``det_last`` in the late models at SS. That
  figure is reported, not held to a limit.
- The comparison reads the block's figures from the same timing that
  writes the arcs, so it shows that the arcs were written as measured, and
  is no independent proof of the measurement.
- Arcs from the resets are compared where a reset path ends at a register
  with a check at the port's clock, not otherwise, so no reset-to-output arc
  is compared. The early ``shift`` models keep the tool's min tables, which
  are not derated, from ``core_rst_n`` to ``dec_ready`` and ``det_valid``
  and from ``hresetn`` to ``hreadyout`` and ``hresp``, because the block
  has no such min path (warning FLW-0323, eight per ``shift`` view in R13).
- ``scan_en`` has no arc in any model, because both modes hold it (note
  FLW-0324 in the ``shift`` views).
- The transition tables and the clock tree paths come from the tool, which
  does not derate them.

Arcs whose paths start or end at a memory pin rest on the memories'
typical-only views, in the models as in the block, and are estimates.

Memory views
------------

The platform's memory macros have typical-only timing views and no layout.
The block derates their timing by 10% at every corner, early and late, on
delays and on setup and hold checks. These figures rest on those views and
are estimates:

- Every path that starts or ends at a memory pin, at every corner, including
  the sample-window read into the first pass and the hold delay at the memory
  inputs at FF.
- The arrivals at the memories' clock pins and the skew schedule's achieved
  offsets.
- The memories' power, and with it the block's power at the workload and
  the static IR drop.

The GDS holds the memory cells as empty abstracts. The chip team must supply
the memories' layout and characterized views, and the block's timing, power,
IR drop, DRC and LVS must then be checked again with them.

Pin positions
-------------

This section is generated by ``make integration-pins``
(``scripts/integration_pins.tcl``) from the final database of run R14 (commit
f05fca6), byte for byte that of run R13. Positions are pin centers in um from
the lower left corner of the die (226.692 x 140.400 um), and the extent of a
group is measured along its edge. The abstract LEF of the hand-off views gives
the pin shapes.

==================== ===== ===== ==== ========= =========
Interface            Edge  Layer Pins From (um) To (um)
==================== ===== ===== ==== ========= =========
Samples              west  M4    35   61.404    80.604
Decision stream      north M5    132  117.948   157.116
Detector             east  M4    19   60.252    61.980
AHB-Lite             south M5    89   157.692   192.732
Core clock and reset south M5    2    113.340   114.348
Test                 south M5    38   1.500     222.444
==================== ===== ===== ==== ========= =========

================== ===== ===== ========= =========
Port               Edge  Layer x (um)    y (um)
================== ===== ===== ========= =========
``adc_rst_n``      west  M4    0.042     61.404
``adc_clk``        west  M4    0.042     77.436
``adc_data_a[0]``  west  M4    0.042     77.532
``adc_data_a[13]`` west  M4    0.042     77.628
``adc_data_a[6]``  west  M4    0.042     77.724
``adc_data_b[5]``  west  M4    0.042     77.820
``adc_data_a[3]``  west  M4    0.042     77.916
``adc_data_a[14]`` west  M4    0.042     78.012
``adc_data_a[10]`` west  M4    0.042     78.108
``adc_data_b[7]``  west  M4    0.042     78.204
``adc_data_b[3]``  west  M4    0.042     78.300
``adc_data_b[15]`` west  M4    0.042     78.396
``adc_data_b[12]`` west  M4    0.042     78.492
``adc_data_b[0]``  west  M4    0.042     78.588
``adc_data_a[7]``  west  M4    0.042     78.684
``adc_data_a[4]``  west  M4    0.042     78.780
``adc_data_a[1]``  west  M4    0.042     78.876
``adc_data_b[10]`` west  M4    0.042     78.972
``adc_data_b[13]`` west  M4    0.042     79.068
``adc_data_b[9]``  west  M4    0.042     79.164
``adc_data_a[8]``  west  M4    0.042     79.260
``adc_data_a[12]`` west  M4    0.042     79.356
``adc_data_a[2]``  west  M4    0.042     79.452
``adc_data_b[1]``  west  M4    0.042     79.548
``adc_data_b[14]`` west  M4    0.042     79.644
``adc_valid``      west  M4    0.042     79.740
``adc_data_b[6]``  west  M4    0.042     79.836
``adc_data_a[9]``  west  M4    0.042     79.932
``adc_data_b[4]``  west  M4    0.042     80.028
``adc_data_a[5]``  west  M4    0.042     80.124
``adc_data_a[11]`` west  M4    0.042     80.220
``adc_data_b[11]`` west  M4    0.042     80.316
``adc_data_b[2]``  west  M4    0.042     80.412
``adc_data_a[15]`` west  M4    0.042     80.508
``adc_data_b[8]``  west  M4    0.042     80.604
``dec_data[101]``  north M5    117.948   140.358
``dec_data[106]``  north M5    118.044   140.358
``dec_data[113]``  north M5    118.140   140.358
``dec_data[121]``  north M5    118.236   140.358
``dec_data[20]``   north M5    118.332   140.358
``dec_data[111]``  north M5    118.428   140.358
``dec_data[122]``  north M5    118.524   140.358
``dec_data[108]``  north M5    118.620   140.358
``dec_data[110]``  north M5    118.716   140.358
``dec_data[107]``  north M5    118.812   140.358
``dec_data[112]``  north M5    118.908   140.358
``dec_data[13]``   north M5    119.004   140.358
``dec_data[16]``   north M5    119.100   140.358
``dec_data[114]``  north M5    119.196   140.358
``dec_data[116]``  north M5    119.292   140.358
``dec_data[105]``  north M5    119.388   140.358
``dec_data[115]``  north M5    119.484   140.358
``dec_data[120]``  north M5    119.580   140.358
``dec_data[18]``   north M5    119.676   140.358
``dec_data[127]``  north M5    119.772   140.358
``dec_data[104]``  north M5    119.868   140.358
``dec_data[119]``  north M5    119.964   140.358
``dec_data[124]``  north M5    120.060   140.358
``dec_data[100]``  north M5    120.156   140.358
``dec_data[125]``  north M5    120.252   140.358
``dec_data[15]``   north M5    120.348   140.358
``dec_data[117]``  north M5    120.444   140.358
``dec_data[126]``  north M5    120.540   140.358
``dec_data[123]``  north M5    120.636   140.358
``dec_data[109]``  north M5    120.732   140.358
``dec_data[10]``   north M5    120.828   140.358
``dec_data[118]``  north M5    120.924   140.358
``dec_data[102]``  north M5    121.020   140.358
``dec_data[103]``  north M5    121.116   140.358
``dec_data[0]``    north M5    121.212   140.358
``dec_data[19]``   north M5    121.308   140.358
``dec_data[12]``   north M5    121.404   140.358
``dec_data[11]``   north M5    121.500   140.358
``dec_data[17]``   north M5    121.596   140.358
``dec_data[14]``   north M5    121.692   140.358
``dec_data[1]``    north M5    121.788   140.358
``dec_data[22]``   north M5    121.884   140.358
``dec_data[47]``   north M5    121.980   140.358
``dec_data[23]``   north M5    122.076   140.358
``dec_data[24]``   north M5    122.172   140.358
``dec_data[76]``   north M5    122.268   140.358
``dec_data[25]``   north M5    122.364   140.358
``dec_data[26]``   north M5    122.460   140.358
``dec_data[27]``   north M5    122.556   140.358
``dec_data[28]``   north M5    122.652   140.358
``dec_data[29]``   north M5    122.748   140.358
``dec_data[2]``    north M5    122.844   140.358
``dec_data[30]``   north M5    122.940   140.358
``dec_data[31]``   north M5    123.036   140.358
``dec_data[32]``   north M5    123.132   140.358
``dec_data[33]``   north M5    123.228   140.358
``dec_data[34]``   north M5    123.324   140.358
``dec_data[35]``   north M5    123.420   140.358
``dec_data[36]``   north M5    123.516   140.358
``dec_data[65]``   north M5    123.612   140.358
``dec_data[37]``   north M5    123.708   140.358
``dec_data[38]``   north M5    123.804   140.358
``dec_data[39]``   north M5    123.900   140.358
``dec_data[3]``    north M5    123.996   140.358
``dec_data[43]``   north M5    124.092   140.358
``dec_data[45]``   north M5    124.188   140.358
``dec_data[46]``   north M5    124.284   140.358
``dec_data[48]``   north M5    124.380   140.358
``dec_data[52]``   north M5    124.476   140.358
``dec_data[49]``   north M5    124.572   140.358
``dec_data[4]``    north M5    124.668   140.358
``dec_data[50]``   north M5    124.764   140.358
``dec_data[53]``   north M5    124.860   140.358
``dec_data[57]``   north M5    124.956   140.358
``dec_data[58]``   north M5    125.052   140.358
``dec_data[59]``   north M5    125.148   140.358
``dec_data[5]``    north M5    125.244   140.358
``dec_data[61]``   north M5    125.340   140.358
``dec_data[6]``    north M5    125.436   140.358
``dec_data[73]``   north M5    125.532   140.358
``dec_data[75]``   north M5    125.628   140.358
``dec_data[79]``   north M5    125.724   140.358
``dec_data[7]``    north M5    125.820   140.358
``dec_data[83]``   north M5    125.916   140.358
``dec_data[89]``   north M5    126.012   140.358
``dec_data[8]``    north M5    126.108   140.358
``dec_data[54]``   north M5    126.204   140.358
``dec_data[90]``   north M5    126.300   140.358
``dec_data[56]``   north M5    126.396   140.358
``dec_data[91]``   north M5    126.492   140.358
``dec_data[94]``   north M5    126.588   140.358
``dec_data[51]``   north M5    126.684   140.358
``dec_data[95]``   north M5    126.780   140.358
``dec_data[96]``   north M5    126.876   140.358
``dec_data[97]``   north M5    126.972   140.358
``dec_data[44]``   north M5    127.068   140.358
``dec_data[98]``   north M5    127.164   140.358
``dec_data[99]``   north M5    127.260   140.358
``dec_data[9]``    north M5    127.356   140.358
``dec_data[21]``   north M5    127.452   140.358
``dec_data[63]``   north M5    127.836   140.358
``dec_data[55]``   north M5    128.124   140.358
``dec_data[93]``   north M5    128.508   140.358
``dec_data[42]``   north M5    128.988   140.358
``dec_data[84]``   north M5    131.388   140.358
``dec_data[41]``   north M5    132.444   140.358
``dec_data[87]``   north M5    136.860   140.358
``dec_kind``       north M5    138.588   140.358
``dec_data[71]``   north M5    140.412   140.358
``dec_data[77]``   north M5    142.812   140.358
``dec_data[70]``   north M5    143.100   140.358
``dec_data[82]``   north M5    144.156   140.358
``dec_data[78]``   north M5    146.460   140.358
``dec_data[66]``   north M5    146.556   140.358
``dec_data[81]``   north M5    146.652   140.358
``dec_data[62]``   north M5    147.228   140.358
``dec_data[40]``   north M5    147.516   140.358
``dec_data[67]``   north M5    147.900   140.358
``dec_data[72]``   north M5    149.244   140.358
``dec_valid``      north M5    149.340   140.358
``dec_data[68]``   north M5    149.916   140.358
``dec_data[80]``   north M5    150.012   140.358
``dec_ready``      north M5    150.780   140.358
``dec_data[92]``   north M5    150.876   140.358
``dec_data[60]``   north M5    152.892   140.358
``dec_last``       north M5    152.988   140.358
``dec_data[69]``   north M5    153.276   140.358
``dec_data[85]``   north M5    153.468   140.358
``dec_data[74]``   north M5    153.756   140.358
``dec_data[64]``   north M5    155.100   140.358
``dec_data[86]``   north M5    156.636   140.358
``dec_data[88]``   north M5    157.116   140.358
``det_data[8]``    east  M4    226.650   60.252
``det_data[15]``   east  M4    226.650   60.348
``det_data[2]``    east  M4    226.650   60.444
``det_data[6]``    east  M4    226.650   60.540
``det_data[11]``   east  M4    226.650   60.636
``det_data[5]``    east  M4    226.650   60.732
``det_valid``      east  M4    226.650   60.828
``det_data[9]``    east  M4    226.650   60.924
``det_data[12]``   east  M4    226.650   61.020
``det_data[10]``   east  M4    226.650   61.116
``det_last``       east  M4    226.650   61.212
``det_data[1]``    east  M4    226.650   61.308
``det_data[3]``    east  M4    226.650   61.404
``det_data[4]``    east  M4    226.650   61.500
``det_ready``      east  M4    226.650   61.596
``det_data[13]``   east  M4    226.650   61.692
``det_data[7]``    east  M4    226.650   61.788
``det_data[14]``   east  M4    226.650   61.884
``det_data[0]``    east  M4    226.650   61.980
``scan_in[16]``    south M5    1.500     0.240
``scan_out[16]``   south M5    2.508     0.240
``scan_in[0]``     south M5    4.236     0.240
``scan_out[0]``    south M5    9.900     0.240
``scan_in[1]``     south M5    18.396    0.240
``scan_out[1]``    south M5    24.108    0.240
``scan_in[2]``     south M5    32.604    0.240
``scan_out[2]``    south M5    38.268    0.240
``scan_in[3]``     south M5    46.764    0.240
``scan_out[3]``    south M5    52.428    0.240
``scan_in[4]``     south M5    60.924    0.240
``scan_out[4]``    south M5    66.588    0.240
``scan_in[5]``     south M5    75.084    0.240
``scan_out[5]``    south M5    80.748    0.240
``scan_in[6]``     south M5    89.244    0.240
``scan_out[6]``    south M5    94.908    0.240
``scan_en``        south M5    103.356   0.042
``scan_in[7]``     south M5    103.452   0.240
``scan_out[7]``    south M5    109.116   0.240
``test_mode``      south M5    111.324   0.042
``core_clk``       south M5    113.340   0.240
``core_rst_n``     south M5    114.348   0.240
``scan_in[8]``     south M5    117.612   0.240
``scan_out[8]``    south M5    123.276   0.240
``scan_in[9]``     south M5    131.772   0.240
``scan_out[9]``    south M5    137.436   0.240
``scan_in[10]``    south M5    145.932   0.240
``scan_out[10]``   south M5    151.596   0.240
``hwdata[9]``      south M5    157.692   0.042
``hrdata[2]``      south M5    157.788   0.042
``hwdata[10]``     south M5    157.884   0.042
``hrdata[9]``      south M5    157.980   0.042
``hwdata[12]``     south M5    158.076   0.042
``hready``         south M5    158.172   0.042
``htrans[1]``      south M5    158.268   0.042
``hresp``          south M5    158.364   0.042
``hrdata[6]``      south M5    158.460   0.042
``hrdata[5]``      south M5    158.556   0.042
``hwdata[14]``     south M5    158.652   0.042
``hwdata[2]``      south M5    158.748   0.042
``hresetn``        south M5    158.844   0.042
``hrdata[14]``     south M5    158.940   0.042
``hwdata[6]``      south M5    159.036   0.042
``hrdata[4]``      south M5    159.132   0.042
``hrdata[8]``      south M5    159.228   0.042
``hreadyout``      south M5    159.324   0.042
``hsel``           south M5    159.420   0.042
``hsize[1]``       south M5    159.516   0.042
``hwdata[13]``     south M5    159.612   0.042
``hrdata[12]``     south M5    159.708   0.042
``hrdata[0]``      south M5    159.804   0.042
``hwdata[11]``     south M5    159.900   0.042
``hwdata[8]``      south M5    159.996   0.042
``scan_in[11]``    south M5    160.092   0.240
``haddr[6]``       south M5    160.188   0.042
``haddr[3]``       south M5    160.284   0.042
``hsize[2]``       south M5    160.380   0.042
``hrdata[10]``     south M5    160.476   0.042
``hwdata[5]``      south M5    160.572   0.042
``haddr[1]``       south M5    160.668   0.042
``haddr[2]``       south M5    160.764   0.042
``hsize[0]``       south M5    160.860   0.042
``hrdata[15]``     south M5    160.956   0.042
``haddr[5]``       south M5    161.052   0.042
``hrdata[1]``      south M5    161.148   0.042
``hwrite``         south M5    161.244   0.042
``hrdata[7]``      south M5    161.340   0.042
``hwdata[0]``      south M5    161.436   0.042
``hwdata[15]``     south M5    161.532   0.042
``hrdata[11]``     south M5    161.628   0.042
``hwdata[16]``     south M5    161.724   0.042
``hrdata[3]``      south M5    161.820   0.042
``haddr[0]``       south M5    161.916   0.042
``htrans[0]``      south M5    162.012   0.042
``hrdata[13]``     south M5    162.108   0.042
``haddr[4]``       south M5    162.204   0.042
``hclk``           south M5    162.300   0.042
``irq``            south M5    163.260   0.042
``haddr[9]``       south M5    165.468   0.042
``scan_out[11]``   south M5    165.756   0.240
``haddr[10]``      south M5    165.948   0.042
``haddr[7]``       south M5    166.044   0.042
``haddr[11]``      south M5    166.140   0.042
``haddr[8]``       south M5    166.236   0.042
``hwdata[7]``      south M5    171.036   0.042
``hwdata[3]``      south M5    172.284   0.042
``hwdata[1]``      south M5    173.052   0.042
``hwdata[4]``      south M5    173.724   0.042
``scan_in[12]``    south M5    174.252   0.240
``hrdata[16]``     south M5    174.684   0.042
``hwdata[18]``     south M5    177.276   0.042
``hwdata[31]``     south M5    177.372   0.042
``scan_out[12]``   south M5    179.916   0.240
``hrdata[18]``     south M5    180.540   0.042
``hrdata[31]``     south M5    180.828   0.042
``hrdata[19]``     south M5    182.172   0.042
``hrdata[20]``     south M5    183.132   0.042
``hwdata[19]``     south M5    183.228   0.042
``hrdata[17]``     south M5    183.324   0.042
``hwdata[20]``     south M5    183.804   0.042
``hrdata[29]``     south M5    185.820   0.042
``hrdata[30]``     south M5    186.492   0.042
``hwdata[17]``     south M5    187.452   0.042
``hrdata[23]``     south M5    187.548   0.042
``scan_in[13]``    south M5    188.460   0.240
``hwdata[21]``     south M5    188.892   0.042
``hrdata[21]``     south M5    188.988   0.042
``hwdata[25]``     south M5    189.756   0.042
``hwdata[28]``     south M5    189.948   0.042
``hrdata[24]``     south M5    190.044   0.042
``hrdata[27]``     south M5    190.140   0.042
``hrdata[25]``     south M5    190.236   0.042
``hrdata[28]``     south M5    190.332   0.042
``hrdata[22]``     south M5    190.428   0.042
``hrdata[26]``     south M5    190.524   0.042
``hwdata[22]``     south M5    191.484   0.042
``hwdata[29]``     south M5    192.156   0.042
``hwdata[23]``     south M5    192.252   0.042
``hwdata[27]``     south M5    192.348   0.042
``hwdata[24]``     south M5    192.444   0.042
``hwdata[30]``     south M5    192.540   0.042
``hwdata[26]``     south M5    192.732   0.042
``scan_out[13]``   south M5    194.124   0.240
``scan_in[14]``    south M5    202.620   0.240
``scan_out[14]``   south M5    208.284   0.240
``scan_in[17]``    south M5    216.636   0.240
``scan_in[15]``    south M5    216.780   0.240
``scan_out[17]``   south M5    217.596   0.240
``scan_out[15]``   south M5    222.444   0.240
================== ===== ===== ========= =========
