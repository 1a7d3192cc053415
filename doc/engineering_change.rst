Release 1.3 engineering change
==============================

Release 1.3 adds a front-end fault interrupt to release 1.2. IRQ_STATUS.FAULT
is set with DONE when a sector ends on a capture FIFO overflow, an ADC reset,
a late start or a capture gap, and ``irq`` is raised for it when
IRQ_ENABLE.FAULT is set. The drive's retry manager then learns of such a
sector without reading STATUS after every DONE. The interface manual gives the
registers (section Registers, Interrupts) and where a set meets a clear.

The change is made as an ECO on release 1.2's final database. The RTL and
scripts of release 1.2 stay as they are, so that ``make`` still rebuilds its
database, and release 1.3 is that database with the change applied.

Source
------

The RTL change is ``eco/fault_irq/rtl.patch`` against ``rtl/register_file.sv``
and the bench change is ``eco/fault_irq/bench.patch``. ``make eco-source``
applies them to a copy of ``rtl/``, ``tb/`` and ``design.json`` in
``build/fault_irq/source``, and the release 1.3 sign-off configuration
(``signoff/limequat_srt_fault_irq.toml``) reads its design, bench and RTL
from there. The patched copy is synthesized with release 1.2's synthesis
script and settings.

Method
------

No tool computes a functional patch, so the change is copied from the
patched netlist into the release database by the fan-in cones of the
endpoints whose logic changed:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Endpoint
     - Change
   * - ``irq``
     - OR of the DONE and FAULT terms
   * - ``hrdata[1]``
     - IRQ_STATUS and IRQ_ENABLE read bit 1
   * - ``u_register_file.fault_flag_reg``
     - new, IRQ_STATUS.FAULT
   * - ``u_register_file.fault_enable_reg``
     - new, IRQ_ENABLE.FAULT

Every other endpoint keeps its release 1.2 logic. Sign-off's equivalence
check compares the ECO netlist with the patched netlist register by register,
which shows that the list is complete.

``flow/eco_cones.py`` walks each endpoint's cone in the patched netlist back
to flops, ports and clock gates, which the release database has under the
same names. ``flow/eco_function.tcl`` then works on release 1.2's final
database:

1. The new flops take the master, ``hclk`` leaf net and scan enable of
   ``u_register_file.done_flag_reg`` and join its scan chain (chain 17, on
   ``hclk``) just ahead of it, so that the chain grows from 353 to 355 flops.
2. The cone cells are created under new names and connected to the release
   flops' outputs and to the input ports' buffers.
3. Each endpoint moves to its new cone (an output through its existing port
   buffer), and the old cone cells that no longer drive anything are removed.
4. The new cells are placed at the mean of the cells that they connect with
   and legalized with every release cell locked, so that no release cell
   moves.
5. The nets whose pins changed lose their wires and are routed again by
   incremental global routing and detailed routing.

The release's ECO stage then runs unchanged on the result: extraction,
checks at SS, TT and FF in both modes, and hold and setup repair rounds until
the checks pass. The final database, views and sign-off follow as for
release 1.2, in ``build/fault_irq``.

The block has no spare cells, so the change places new cells and is not a
metal-only ECO.

Frozen items and targets
------------------------

The release 1.3 configuration compares its final database with release
1.2's and keeps the pins, the pin order, the outline, the clock tree and the
placement of every release cell that stays. The two new flops are clock tree
sinks, and the old cone cells are removed, so both are listed as exceptions.

The targets were set from the cones that ``flow/eco_cones.py`` extracts,
84 cells with 42 leaves for the four endpoints:

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Figure
     - Target
     - Reason
   * - Cells added
     - 150
     - the cones, the two flops and up to 60 repair buffers
   * - Cells moved
     - 0
     - the legalizer moves only new cells
   * - Nets rerouted
     - 400
     - about 150 nets of the cones, their leaves and the scan chain, and as
       many again around them that the router may take up

Result
------

In release 1.3's release run R16 (commit ``ae05c9f``, ``make signoff`` at
12 threads) the change added 86 cells and removed 18, resized none, moved
none, and routed 232 nets again, within each target. Round 0 of the ECO
stage met every check, so no repair round ran, and sign-off's ``frozen``
check found no change to the pins, pin order, outline, clock tree or
placement beyond the listed exceptions. Setup and hold at each corner and
mode before and after are in the run's record.
