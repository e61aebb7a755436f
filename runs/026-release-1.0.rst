Release 1.0: one make signoff from a clean checkout
===================================================

Run 026 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 9beebf6, with an empty build folder,
8 flow threads and 4 sign-off threads a run. It started at 12:41 and ended with exit 0 at 14:54 (partition to GDS in
23 minutes, top in 52, sign-off runs and own checks in 57). The release runs (``signoff run --release``, each level
and workload in its own folder, 3 threads each) and ``make views`` then ran in the same workspace at the same commit.
Release 1.0 is commit 9beebf6 with the layouts of this run.

Run 025 was the same design assembled from earlier flow results and separate targets. Run 026 rebuilt both levels
from the RTL, and its final DEF and Verilog netlists are byte for byte those of run 025 at both levels, so the
figures are unchanged. ``runs/signoff.csv``, renewed by the record runs, is unchanged as well, and so are the layout
pictures that the flow writes.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Figures
   * - ``tpe_partition``
     - SIGNOFF PASS, 29 checks (record written); with ``--release`` SIGNOFF PASS, 30 checks, lock and record included
     - setup +0.152 ns (``scan_lockup_0_end`` to ``scan_out[0]``), reg to reg +0.586 ns, hold +0.049 ns; 22,454
       placed cells, 359,939 um2; func power 34.09 mW, IR 0.050% (limit 0.6%); clock slew 41 ps; mutants 86.7%
       (26 of 30), control 95%; coverage 100% of lines, 99.39% of branches; DRC, LVS and antenna clean
   * - ``tpe_partition-shift``
     - SIGNOFF PASS, 29 checks; with ``--release`` SIGNOFF PASS, 30 checks
     - shift power 12.11 mW, IR 0.024%
   * - ``tpe_top``
     - SIGNOFF PASS, 30 checks (record written); with ``--release`` SIGNOFF PASS, 31 checks, lock and record included
     - setup +0.191 ns (``u_segment.u_step``), hold +0.040 ns; 9.432 mm2; func power 170.3 mW, IR 0.197% (limit 1%);
       worst capacitance 245.6 fF of 300; mutants 96.7% (29 of 30), control 100%; coverage 99.66% of lines, 99.55% of
       branches; DRC, LVS and antenna clean
   * - ``tpe_top-shift``
     - SIGNOFF PASS, 30 checks; with ``--release`` SIGNOFF PASS, 31 checks
     - shift power 64.9 mW, IR 0.090%

The last lines of the four release runs (14:59 to 15:23, side by side at 3 threads each):

.. code-block:: text

   SIGNOFF PASS tpe_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tpe_partition-shift: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tpe_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS tpe_top-shift: 31 passed; not applicable: frozen, rebuilt, faults

In each, the lock check found none of the two locked files missing or changed, and the record check found every figure
within its tolerance of ``runs/signoff.csv``.

Own checks
----------

All ran inside ``make signoff`` (``make signoff-scripts``), each with its bad inputs failing as they must:

* flat timing across both levels, every mode and corner: slow setup +0.186 ns (func, bist), fast hold +0.042 ns
  (capture), no unannotated net;
* shift launch separation 6.701 ns (``scan_clk_top`` to ``scan_clk_part0``, slow);
* hold buffers 1.52% of the partition's cell area and 1.05% of the top's;
* chains: the partition's eight of 316 and 317 flops, the top's eight of 1,689 to 1,694 flops (0.30%), every lockup
  latch in place;
* shift simulation of both levels' netlists in Verilator and of the partition's in Icarus, and four-state reset
  simulation of the RTL and netlists of both levels, all passing;
* strict antenna check: no marker on the partition's GDS, on its probe with a 400 um wire on each of its 82 input
  pins, or on the top's GDS;
* routed floorplan rules of the partition (52.2% routed utilization): passed.

``make views`` on the run's build, at 3 threads beside the release runs: exit 0 in 20 minutes, with the manifest at
commit 9beebf6. Every view of both levels was read back, and the Liberty views matched their layouts at every corner
(665 boundary arcs of the partition and 767 of the top, no fault).

What failed or went unchecked
-----------------------------

* Nothing failed. The figures equal run 025's, so this run is a repeat on the same layouts, built in one command.
* The sign-off's notes name what it left out, as in run 025: the kit's extra DRC rules and density at both levels
  (releases of over 10,000 cells), the inside of the SRAMs (the kit's black boxes), glitch power (activity from runs
  without cell delays), the shift mode's timing search, and flat timing of the top with its partitions (it times the
  top with the partition's Liberty views). The project's flat timing check times both levels flat in all four modes
  at both corners, shift included, and the shift simulation flushes every chain.
* The partition keeps four surviving mutants of thirty and one control mutant, and the top one of thirty, as in run
  025 (Status, section Open). Bench tests added after this run catch three of the partition's four; they are not part
  of release 1.0.
