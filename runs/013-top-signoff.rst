Top routed to GDS and its first whole sign-off run
==================================================

The top was built from synthesis on the RTL of 890faf0 (segment generator cut at 5d8a1ef, TAP ``tdo`` flop kept out
of the chains), with the routing settings of run 012, through the clock tree, global and detailed routing, the ECO
stage and the final report. The database is kept as ``build/top/run_b/6_final.odb``. ``signoff run
signoff/tpe_top.toml -j 5`` then ran whole on it (out ``build/signoff/lead-top``, 28 minutes with DRC).

Placement met the goal at last. The worst placed slack was +0.39 ns with no failing endpoint, against -2.83 ns in
run 007, because the segment generator no longer computes the next segment's carries and borrow in the cycle that uses
them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Overflow
   * - Placement (flow report)
     - +0.39
     -
     -
   * - Global route
     -
     -
     - 0
   * - ECO (flow, func, slow and fast)
     - +0.507
     - +0.079
     -
   * - Sign-off, func slow / fast
     - +0.004
     - +0.069 (fast)
     -
   * - Sign-off, shift
     - +3.05
     - -0.192 (fast)
     -
   * - Sign-off, capture
     - +4.84
     - -0.457 (slow)
     -

Other sign-off figures: 34,149 placed cells of 517,476 um2, utilization 86.1% with the four partitions, 2.12 mm of
wire, routing, antennas and LVS clean, static IR drop 0.18% on VDD and 0.14% on VSS (top share 1.0%), power 119.4 mW
on the func workload (typical), clock latency 3.78 ns, port skew 0.30 ns, levels PASS on the partition's run.

What failed::

  slack        hold/shift/fast_1p32V_m40C : -0.19162 ns, u_cdc_config.hold_offset_q[0] to u_cdc_config.offset_q[0]
  slack        hold/capture/slow_1p08V_125C : -0.45676 ns, u_part3/rd_rsp_data[47] to u_readout.g_slot[0].data[239]
  drc          rule/topmetal2_pin_Offgrid : 64 markers on the supply tap pins
  clocks       slew/typ : 203.73 ps (at most 150) at u_readout.g_slot[1].data[248]/CLK, 1 of 3513 pins
  electrical   port_buffers : scan_clk_top meets logic with no buffer
  equiv, rtl   macros : 8 of 336 macro inputs differ, u_part0/scan_in[0..7]
  rtl          registers : 2 of 3498 next states undecided, u_mapper.product_low_i[24], product_low_q[24]
  gatesim      0 of 24: tpe_sram.v:64 assertion at 4 ns in every run

Causes and what followed:

- Test-mode hold. The flow and its ECO repair hold in ``func`` only. In ``shift`` and ``capture`` the AHB and core
  registers share ``scan_clk_top``, so the AHB-to-core copies become one-clock paths, and in ``capture`` the partitions'
  clocks come through their own muxes behind the five scan clock ports, so partition 3 launches its readout data
  late against the top. Not repaired yet: a hold ECO in both test modes is the next work.
- DRC. The tap pins' centres were set at 1 nm. ``taps.tcl`` rounds them since c9f52d9, not rebuilt yet.
- Gate-level runs. The SRAM wrapper's check compared against history registers that hold random values before the
  bench's reset. db65137 arms it, and the hit queue's and bank pipe's checks, at a reset outside test mode, after
  which the top's 24 gate-level runs pass on both netlists (BIST and TAP included), ``build/signoff/lead-top-gatesim``.
- ``macros``: the stitcher moves u_part0's scan inputs from the ``scan_in`` ports to the top segments' lockup
  latches, and ``[[inserted]]`` accepts top-level ports only (a run naming ``u_part0/scan_in*`` stopped with
  "matches no port"). Listed as a tool row, with the chain check standing in.

Not run on this database: the flat timing and shift simulation ran on an earlier copy of the same run (07:09, before
the ECO was repeated); see the README.
