Power and IR drop of run F10 at the corrected limits
===================================================

Release 1.1 (run F10) stayed open on power and ir because the locked limits
gave the two-port memories (fakeregfile_128x64, fakeregfile_64x64) a
``macro_mw`` of 0.0, which sign-off cannot take. The limit was corrected:
the two-port memories have no ``macro_mw`` entry now, since their Liberty
power at the workload already exceeds the specification's 3 mW; the
single-port entries are unchanged. The fault was in the limit, not in
sign-off. With the corrected limits (commit ``d7692fd``), sign-off's power
and ir checks ran on F10's final database, each with its own output folder
(``signoff run signoff/limequat_srt.toml --only power`` and ``--only ir``,
8 threads). Both passed, and their rows left ``signoff/pending``.

Every memory figure rests on the memories' typical-only views and is an
estimate.

Power
-----

``power`` passed: 75.2 mW at the workload at TT (internal 49.3 mW,
switching 9.4 mW, leakage 1.50 mW), of which 51.06 mW in the memories with
the specification's additions.

.. list-table:: each memory's power in sign-off's power report, F10 (estimates)
   :header-rows: 1

   * - Memory
     - Macro
     - Liberty power (mW)
     - With the specification's addition (mW)
   * - decision, ``neighbor0``, ``neighbor1``, ``previous0``, ``previous1``
     - fakeram_256x128 (single-port)
     - 2.658, 2.655, 2.656, 2.655
     - 5.16 each (+2.5)
   * - tap store
     - fakeram7_64x256 (single-port)
     - 0.132
     - 5.13 (+5.0)
   * - phase store
     - fakeregfile_64x64 (two-port)
     - 5.051
     - 5.05 (none)
   * - sample windows ``a0``, ``a1``, ``b0``, ``b1``
     - fakeregfile_128x64 (two-port)
     - 5.065, 5.072, 5.056, 5.057
     - the same (none)

Every single-port memory is at least 5 mW and every two-port at least 3 mW,
as the specification asks.

IR drop
-------

``ir`` passed at the bumps of ``signoff/power_sources.toml``:

.. list-table:: static IR drop, F10 (estimate: it rests on the memories' power)
   :header-rows: 1

   * - Rail
     - Worst drop
     - Worst point
   * - VDD
     - 2.4071% (16.8 mV)
     - ``u_window_b1.u_macro`` at (7.636, 51.504) um
   * - VSS
     - 1.1941% (8.36 mV)
     - ``clktree_clkfree_1_4`` at (158.274, 59.94) um

The release build's own figures are in the record of run R12.
