P3: EQ_TAPS 3
=============

P3 placed the design at its new default of three taps (commit 0d6c0c2)::

    wns setup -170.1 hold 8.7
    tns setup -20999.8 hold 0.0
    worst setup endpoints 571 violating

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
   * - ``det_ready`` to ``u_second_pass.u_output.beats_taken``
     - -170.1
   * - ``u_second_pass.u_equalizer.products`` to ``sums``
     - -126.6
   * - ``u_first_pass.lane1.digits`` to ``h1`` (Horner step)
     - -124.7
   * - ``u_host_bridge.command_error`` to a clock-gate enable in ``hclk``
     - -72.4

``det_ready`` arrives 400 ps into the cycle and drove the enable of the
17-bit beat counter, whose increment ABC had mapped as a chain of OR gates,
since it sees no input arrival times. The counter and the done pulse now
follow a registered copy of each take (commit 40a5a2a), which moves both one
cycle later together, so the sequencer's check of the last beat is
unchanged. The bench passed unchanged.

The crossing into the ``hclk`` clock-gate enable was timed on the two
clocks' nearest edges, because the crossing bounds named only flop data
pins. The constraints now bound every path between the clocks, clock-gate
enables included, with ``set_max_delay`` and a written reason.
