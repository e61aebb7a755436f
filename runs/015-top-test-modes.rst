Top with test-mode hold repair
==============================

Run 013 met every functional target but missed hold in ``shift`` and ``capture`` by up to 0.46 ns, and one readout
register's clock pin saw 204 ps of slew at the typical corner. The top was built again from synthesis (RTL of 890faf0,
flow scripts of 6c487e6) with three changes:

- The tree builder's own delay buffers ahead of the clock muxes are removed. Test mode bypasses them, which had left the
  partitions' clocks 0.6 ns early against the top's in ``capture``.
- Each scan clock port gets a buffer at its pin and one at its first mux (``scan_clk_top`` had none, which the
  electrical check reported), and a register clock pin far from its tree buffer gets a buffer of its own.
- After the functional ECO, two more ECO passes repair hold in ``capture`` and ``shift``, each in a session with only
  that mode's constraints loaded.

``signoff run signoff/tpe_top.toml -j 8`` ran whole on the result (out ``build/signoff/lead-top-c2``), and the project's
timing checks ran on a copy of the same database (``build/lead/sta-c``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 013
     - This run
   * - Setup, worst mode and corner (ns)
     - +0.004
     - +0.108
   * - Hold, worst mode and corner (ns)
     - -0.457 (capture, slow)
     - +0.031 (shift and capture, fast)
   * - Flat timing across both levels, hold (ns)
     - -0.237
     - +0.040 (fast), every mode passes
   * - Clock-pin slew at typical (ps)
     - 204
     - 58
   * - Clock latency, port skew (ns)
     - 3.78, 0.30
     - 3.40, 0.23
   * - Shift launch separation (ns)
     - 6.56
     - 6.93
   * - Hold buffers, share of top cell area
     - 0.74%
     - 1.06%

Still failing: the 64 off-grid markers on the supply tap pins (this build predates c9f52d9), and the ``macros`` items
of ``equiv`` and ``rtl`` (u_part0's rewired scan inputs, a tool row). See ``signoff/pending`` and the README.
