Trials E1 and E2: the release 1.3 fault interrupt on release 1.2's database
============================================================================

E1 applied the release 1.3 change to the final database of run R14 (release
1.2), in ``build/fault_irq`` of R14's build folder, at 3 threads for every
OpenROAD session and sign-off and 2 for the own checks. The scripts are
those of commit ``b0ded3b`` with the own-check status fix of the next
commit. It ran in steps (``make eco-function``, ``eco-handoff``,
``eco-handoff-views`` and ``eco-signoff``), each with the release's final
database held as built (``make -o``), because that build's clock-tree stamp
predates the decision memories' new plan. Run R15 rebuilt the same database
byte for byte from that plan. Figures that involve a memory are estimates on
the typical-only views.

The change
----------

``flow/eco_cones.py`` found 84 cells with 42 leaves in the cones of the four
changed endpoints of the patched netlist (``irq``, ``hrdata[1]`` and the two
new flops). ``flow/eco_function.tcl`` added them and the two flops, removed
the 18 cells of the old ``irq`` and ``hrdata[1]`` logic, placed the new
cells with every release cell locked and routed 150 nets again in 14
minutes, with no router marker:

.. code-block:: text

   added    86
   flops    2   u_register_file.fault_flag_reg  u_register_file.fault_enable_reg
   removed  18  _086209_ _082480_ _082479_ ...
   changed  150
   markers  0

Round 0 of the release's ECO stage met every check, so no repair round ran
and the stage passed the routed database on unchanged. The block has no
spare cells, so this is not a metal-only change.

Timing before and after
-----------------------

Worst slack in ps from the ECO stage's checks, on each database's own
extraction. Before is run R14 (its round 2), after is E1 (its round 0).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func SS
     - +1.7
     - +1.7
     - +16.8
     - +16.8
   * - func TT
     - +104.9
     - +103.9
     - +10.4
     - +10.1
   * - func FF
     - +154.3
     - +154.3
     - +5.0
     - +5.0
   * - shift SS
     - +3,435.4
     - +3,435.4
     - +16.8
     - +16.8
   * - shift TT
     - +3,581.5
     - +3,581.4
     - +10.4
     - +10.1
   * - shift FF
     - +3,659.5
     - +3,659.5
     - +5.0
     - +5.0

The 1.0 ps at TT is on R14's worst path, from the capture FIFO to the window
writer, far from the register file, on nets that the router took up again
around the new cells.

Sign-off and own checks
-----------------------

``signoff run signoff/limequat_srt_fault_irq.toml --record -j 3`` gave
SIGNOFF PASS, 30 checks passed (antenna, levels, faults and record not
applicable). The frozen check passed with 86 cells added, 18 removed, 0
resized, 0 moved and 232 nets rerouted, against targets of 150, 0 and 400
for added, moved and rerouted. The equivalence check against the patched
netlist and the RTL check against the patched RTL passed, so the four
endpoints were all that changed. The bench passed 12 of 12 runs on the
patched RTL, the fault interrupt's cases in the ``registers`` run, and
gate-level simulation 24 of 24. Mutants left the three survivors of release
1.2. Power was 75.18 mW and the IR drop 2.41% on VDD.

Every own check passed on the ECO database: floorplan 79 of 79, scan 18 of
18 with chain 17 at 355 flops, reset check 3,824 samples with none unknown,
clock gating 97.6%, SLVT 17.8%, hold buffers 1.95%, idle power 4.1%, and
the clock check at SS, TT and FF. Its offsets at FF are the release's, the
decision memories at -17.8 ps against -30 ps planned (off by 12.2 ps).

``make signoff`` reported an error although sign-off passed and no own
check failed, because the own checks' status file read " none" with a
leading space. The next commit writes "none".

Trial E2
--------

E2 ran ``make eco-signoff THREADS=12`` in the clone of run R15 (release
1.2.1) after R15 had ended, updated to commit ``8e2d346``, with an empty
``build/fault_irq``. It is the second half of a release 1.3 ``make
signoff``, from the patched copy to sign-off, on a release database that a
clean run had just built. It took 61 minutes: patched synthesis 2, the
change 8, the ECO stage's checks 5, final database and GDS 7, models 19,
sign-off and own checks 20. Its change, ECO, final databases, netlist, DEF, abstract and
models are byte for byte E1's, so the change repeats at 3 and at 12
threads. Sign-off gave SIGNOFF PASS (29 passed; lock and record not
applicable in the clone), every own check passed, and ``make`` exited
without an error. E2 ran the bench patch of ``8e2d346``, without the
reset-after-RUN cases.

Afterwards ``signoff run signoff/limequat_srt_fault_irq.toml --release -j
10`` ran in the project checkout (commit ``10f18f4``, the bench with the
reset-after-RUN cases) on E2's build: SIGNOFF PASS, 31 passed, the lock,
the record against E1's figures and the views among them (antenna, levels
and faults not applicable).

Not run or not checked
----------------------

- E1 is a trial in steps on R14's build, and E2 the ECO's half on R15's
  build. Neither is a clean ``make signoff`` of a release commit, and
  release 1.3's own run is still to be made.
- The repair rounds lock no release cell, so a round that repaired
  something would move release cells and fail the frozen placement. None
  ran here.
- The directed cases held no reset back until the sector had left RUN
  (design review rows H3 and H4). Those cases were added to the bench
  patch after E1.
