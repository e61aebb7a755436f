Outline at freeze, input pins with fixed diodes, corner capacitance in every stage
==================================================================================

Three runs built both levels on the outline at freeze. Run 023 found what the new layout broke, run 024 is a clean
``make signoff SIGNOFF_FLAGS=--record`` of the fixes, and run 025 closes what run 024 left, in run 024's workspace.
All ran at 8 flow threads and 4 sign-off threads a run.

* Run 023 (48ef7aa, 06:57): the partition on a fixed core of 3,458 sites by 293 rows (die 1,680.00 x 1,122.66 um, SRAM
  gap 90.88 um), a diode fixed beside every input pin at the floorplan and joined after hold repair, antenna areas on
  every pin of the abstract, and the platform's wire estimates scaled to the corner capacitance in every stage. The
  partition was routed, its routed utilization read 52.2%, and a sign-off run of it (not a record) failed on two items:
  ``scan_in[0]`` drove its first flop with no buffer, and removal in capture at the fast corner read -0.015 ns
  (``rst_n`` to the reset synchronizer). The strict antenna check marked one a22oi input inside the partition (200.3),
  and its probe marked no gate behind an input pin. The top was stopped at its clock tree, because the views check
  showed that the partition's Liberty views carried no wire load.
* Run 024 (7da26c0, 07:39 to 09:25, fresh clone): with the views read back from a SPEF (31e203e), a diode for every
  gate within 10% of the antenna ratio, capture and shift hold passes in the partition's ECO, and a buffer on every
  ``scan_in``. The partition gave SIGNOFF PASS for both workloads. The top failed the electrical check on one pin (a
  buf_2 on ``cfg_decay[3]`` at 600.3 fF against 600), the strict antenna check marked the capture pass's hold buffer on
  ``u_part0``'s ``rd_rsp_data[46]`` (235.4, its diode legalized 35 um away), and the Icarus run of the shift
  simulation failed on chains 6 and 7 of the partition (a zero-delay race in the kit's models, 37101d3).
* Run 025: run 024's flow results copied into a fresh clone and made newer than the checkout, then ``make signoff`` at
  ff2ef70 (09:31). The partition's ECO, final stage and views ran again with the same result as run 024 (same
  slacks, cells and hold buffers), and the top was rebuilt from synthesis, because its flow saw the rewritten
  partition views. The top's ECO was then run again at 9e5dd46 after two attempts at the capacitance miss
  that found nothing (37421d3, 219fe67), and the sign-off runs and own checks ran on that database.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 022
     - Run 025
   * - Partition die
     - 1,629.12 x 1,084.86 um, 1.767 mm2
     - 1,680.00 x 1,122.66 um, 1.886 mm2
   * - Partition routed utilization
     - 55.6%
     - 52.2% (359,939 um2 of cells, 22,454 placed cells)
   * - Partition global route, worst slack
     - +0.28 ns
     - -0.05 ns (corner capacitance)
   * - Partition ECO, setup / hold before and after
     - +0.246 / +0.003, then +0.089 / +0.047 ns
     - +0.158 / -0.056, then +0.158 / +0.035 ns; capture pass hold -0.044 to +0.052 ns
   * - Top die
     - 3,378.88 x 2,641.80 um, 8.926 mm2
     - 3,480.64 x 2,709.84 um, 9.432 mm2, spine 325.08 um
   * - Top ECO, setup / hold before and after
     - +0.195 / +0.067, then +0.193 / +0.094 ns
     - +0.044 / +0.038, then +0.190 / +0.088 ns; capture pass hold -0.178 to +0.040 ns

The decay path that held the partition's setup at +0.089 ns in run 022 (a buf_1 driving 233 fF into ``u_bank1``) is no
longer among the worst paths: with the corner capacitance in every stage, placement and repair sized its fanout for
what sign-off sees. The partition's worst setup path is now ``scan_lockup_0_end`` to ``scan_out[0]`` in func (+0.152
ns), a lockup latch driving 172 fF to the port buffer, and its worst register-to-register path is +0.586 ns. Its worst
hold is an SRAM input at the fast corner (+0.049 ns). We left the scan output path as it is.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Figures
   * - ``tpe_partition``
     - SIGNOFF PASS, 28 checks (record renewed); with ``--release`` 30 checks, lock and record included
     - setup +0.152, hold +0.049 ns; 22,454 placed cells, 52.24%; func power 34.09 mW, IR 0.050%; clock slew 41 ps;
       mutants 86.7%; DRC 0
   * - ``tpe_partition-shift``
     - SIGNOFF PASS, 28 checks; with ``--release`` 30 checks
     - shift power 12.11 mW, IR 0.024%
   * - ``tpe_top``
     - SIGNOFF PASS, 30 checks (record renewed)
     - setup +0.191 ns, hold +0.040 ns; electrical clean (run 024: 600.3 fF against 600 on ``cfg_decay[3]``); DRC 0;
       34,827 placed cells, 86.7%; func power 170.3 mW, IR 0.197%; clock slew 76 ps; mutants 96.7%; coverage 99.66%
       of lines, 99.55% of branches
   * - ``tpe_top-shift``
     - SIGNOFF PASS, 30 checks
     - shift power 64.9 mW, IR 0.090%

Own checks
----------

* flat timing across both levels: slow setup +0.186 ns (func, bist), fast hold +0.042 ns (capture), no unannotated
  net;
* shift launch separation 6.701 ns (``scan_clk_top`` to ``scan_clk_part0``, slow);
* hold buffers 1.52% of the partition's cell area and 1.05% of the top's;
* eight chains of 1,689 to 1,694 flops (0.30%), every lockup latch in place;
* shift simulation at both levels in Verilator and of the partition in Icarus, and four-state reset simulation of the
  RTL and netlists of both levels, all passing;
* routed utilization of the partition 52.2%;
* ``make views``: every view of both levels read and checked against its layout at every corner, exit 0;
* strict antenna check: no marker on the partition's GDS, on its probe or on the top's GDS (run 024: one
  gate on the top at 235.4).

With every own check passing and ``signoff/pending`` empty, both levels are signed off on run 025's layouts. The
top's release runs were not run.

What failed or went unchecked
-----------------------------

* The release runs at the top (``signoff run --release``) were not run in the session, so release 1.0 is not made.
* The partition's record and release runs ran at commits b03b94b and 9e5dd46 of the same checkout. Those commits change
  only the top's ECO and the Icarus run of the shift simulation; the partition's ECO at 9e5dd46 finds no buffer near
  its capacitance limit (its worst pin is an SRAM output at a third of its limit), so its database is the one that
  the later commits would build.
* The outline's cases were worked through on run 025: the column channel stays 40 um, the spine is 325.08 um at 45%
  of the top's cells, the readout latency is 9 cycles at the bench, the chains are 1,689 to 1,694 flops long and the
  launch separation is 6.70 ns. None of them failed.

