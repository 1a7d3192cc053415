P4 and P5: setup repair at placement
====================================

P4 placed commit 40a5a2a, with the detector-port fix, and no timing repair
in the flow::

    wns setup -94.2 hold 6.7
    tns setup -8613.1 hold 0.0
    worst setup endpoints 345 violating

The worst paths were inside the first pass's timing loop: the read pointer's
carry into itself in the phase accumulator, and the Farrow Horner steps from
the Booth digits of ``mu`` to ``h2``. Both belong to stages that the loop
budget fixes, so they could not take another register. The paths were
mapped with RVT cells where SLVT was available, and the first-pass unit
alone had met timing after ``repair_timing`` with mostly Vt swaps.

P5 added ``repair_timing`` on the legal placement, with a 10 ps margin, and
legalized again (commit 91ee8ff). The tool's own lines::

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst  
              | Buffers |  Gates  | Buffers  |  Gates | Swaps |          |          |            |            | Endpts | St/EnPt 
    ------------------------------------------------------------------------------------------------------------------------------
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -94.974 |    -8291.0 |    -9116.0 |    455 | u_first_pass.lane0.h2\[12\]_reg/D
        1908* |       5 |     795 |      504 |     13 |   165 |    +0.3% |   -4.420 |    -2284.9 |      -11.9 |    455 | u_first_pass.detector.q\[4\]_reg/D
        final |       5 |     918 |      504 |     13 |   167 |    +0.3% |   -4.978 |    -2272.7 |       -9.6 |     16 | u_first_pass.detector.q\[4\]_reg/D
    ------------------------------------------------------------------------------------------------------------------------------
    [INFO RSZ-0051] Resized 918 instances: 132 up, 0 up match, 0 down, 786 VT

.. list-table::
   :header-rows: 1

   * - Figure (SS, placed, ideal clocks)
     - P4
     - P5
   * - func setup WNS
     - -94.2 ps
     - -2.4 ps
   * - func setup TNS
     - -8,613 ps
     - -4.7 ps
   * - func failing endpoints
     - 345
     - 2
   * - func and shift hold
     - +6.7 ps
     - +6.7 ps
   * - shift setup WNS
     - +3,549 ps
     - +3,549 ps
   * - cells (placed, without taps)
     -
     - 58,686
   * - cell area
     -
     - 8,300.6 um2
   * - flops behind clock gates
     -
     - 7,233 of 7,403 (97.7%)
   * - SLVT share
     -
     - 12.3%

The two remaining endpoints are in the first pass's timing error detector,
2.4 ps short. The margin of 10 ps was not reached everywhere, and the figures
have ideal clocks and no wire parasitics beyond the placement estimate, so
the tree and routing will move them. Hold was not repaired and is not judged
here, because a hold figure with ideal clocks means little.
