Status
======

Main is signed off by run 031. Commit 3666bb6 keeps the BIST status copy in order at a core reset: its fail bits have
no reset, keep the last run's values while ``rst_n`` is low and are loaded again 8 cycles after the release (review
row 32). The top was laid out again, and its first layout missed setup by 0.039 ns where a test-mode hold buffer sat
on a func path, so the ECO's test-mode passes now keep their buffers off nets that are tight in func (commits 53a5f04
and 6bd457f). The partition did not change, and its database is run 030's. Run 031 built the top at 3666bb6, reran its
ECO and final stages at 6bd457f, ran the partition's sign-off runs at 05abbb9 and the top's at 1481122, with every own
check of ``make signoff`` as separate targets after them. It gave SIGNOFF PASS for ``tpe_partition``,
``tpe_partition-shift``, ``tpe_top`` and ``tpe_top-shift``, every own check passed, and ``make views`` builds and
checks the hand-off views. ``signoff/pending`` is empty. Of the ``--release`` runs only the partition's ran (at
c3ca82b, SIGNOFF PASS), no release was made, and release 1.1 (commit 648eacd, runs 028 and 029) is the last release.
The RTL was frozen at db65137. Its logic changed at 5d8a1ef (segment generator), at 5dc7e92 (BIST crossings) and at
3666bb6 (status copy at a reset).

Every figure comes from run 031 unless its row names another run. The partition's figures equal those of runs 026 to
030. Run 027 is the bench after release 1.0: the mutant runs at ea7a031 and the bench and gate-level runs at 5c5e07b
on run 026's netlists.

Run 023 (commit 48ef7aa) was the first build on the outline at freeze. Its partition routed at 52.2% with
360,109 um2 of cells, and its sign-off failed on two items. ``scan_in[0]`` drove its first flop with no buffer between,
which the port-buffer check failed, and removal in capture missed by 0.015 ns at the fast corner, from ``rst_n`` to the
reset synchronizer. The strict antenna check marked one a22oi input inside the partition at 200.3. The top stopped at
its clock tree, because the partition's Liberty views carried no wire load, which the views check found. Commit
31e203e mends the views and the a22oi input, and commit 7da26c0 buffers every ``scan_in``. In run 024 the partition
passed every check, and the top failed its electrical check on one buffer and the strict antenna check on one gate
(run record 025).

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Where from
   * - Sustained rate, random segments
     - at least 3.8 increments a cycle
     - 3.975 (bench), 3.99 (cycle model, D = 8)
     - bench ``throughput`` in run 031, Models note
   * - Frame readout
     - at most 8,192 cycles
     - 8,192
     - bench ``workload`` in run 031
   * - Readout latency
     - at most 10 cycles
     - 9, from the request edge to the first transfer
     - bench ``latency`` in run 031
   * - Setup, every mode, slow corner
     - 0 ns or more
     - partition +0.152, top +0.483, flat +0.478 ns
     - run 031
   * - Hold, every mode and corner
     - 0 ns or more
     - partition +0.049, top +0.030, flat +0.035 ns
     - run 031
   * - Static IR drop, func workload
     - 2% at 1.25 times the power (1.0% top, 0.6% partition)
     - top 0.205% at 170.1 mW, partition 0.050% at 34.09 mW
     - run 031
   * - Static IR drop, shift workload
     - as above
     - top 0.091% at 64.9 mW, partition 0.024% at 12.11 mW
     - ``-shift`` runs of run 031
   * - Grid current density
     - the technology LEF's DC limits at fast-corner power times 1.25
     - worst 81.4% (top, Via1 to Via4 stack, func), partition 60.9%, shift runs 31.0% and 28.9%
     - ``make grid-current`` in run 031
   * - Hold buffers
     - under 10% of the cell area
     - partition 1.52%, top 0.75%
     - ``scripts/hold_buffers.tcl`` in run 031
   * - Shift launch separation
     - at least 6 ns
     - 6.73 ns (slow, ``scan_clk_top`` to ``scan_clk_part0``)
     - ``scripts/launch_separation.tcl`` in run 031
   * - Scan chains
     - 8, lengths within 2%
     - 8 chains of 1,691 to 1,696 flops, 0.30%
     - ``scripts/check_chains.tcl`` in run 031
   * - Shift simulation through every chain
     - passes
     - passes at both levels in Verilator, and at the partition in Icarus
     - ``make sim-signoff`` in run 031
   * - Timed shift simulation
     - every chain, fast corner flush and pattern, slow corner flush
     - passes at both corners at the partition, and on each of the top's chains pruned to its scan path
     - ``make shift-timed-partition`` and ``make shift-timed-top-chains`` in run 031
   * - BIST fault injection
     - exactly the failing SRAM's bit, for every fault class
     - passes on the RTL and on both final netlists, every SRAM and class
     - ``make bist-faults-netlist`` in run 031
   * - BIST command and status crossings
     - a command needs no later edge of its clock, and done never reads 1 without its run's fail bits, also at ``rst_n``
     - commands with ``tck`` or ``hclk`` stopped pass in the bench on the RTL and both netlists, and status reads with
       the fail bits or done delayed at the synchronizers by up to part of a destination period, at starts, ends and 32
       assertions of ``rst_n`` after failing runs, pass on the RTL
     - bench ``bist`` in run 031, ``make bist-status-rtl``
   * - Four-state reset simulation
     - no unknown control output after reset
     - passes on the RTL and on the netlists of both levels
     - ``make sim-signoff`` in run 031
   * - Clock-pin slew
     - at most 150 ps (the sign-off's limit)
     - top 91 ps, partition 41 ps
     - run 031
   * - Slew, capacitance and fanout
     - the sign-off's limits
     - within them at both levels (run 024: the top's buf_2 on ``cfg_decay[3]`` at 600.3 fF against 600)
     - run 031
   * - DRC, LVS, antenna
     - clean
     - clean at both levels, DRC with the kit's main and extra rules (862) in the plain runs (590 main rules in the
       ``--release`` runs of run 029)
     - run 031
   * - Antenna, strict deck (own check)
     - no gate over the kit's ratio
     - partition, its probe and top clean (run 024: the top 1 gate at 235.4)
     - ``make antenna-strict`` in run 031
   * - Partition utilization, routed
     - 50.5% to 53.5%
     - 52.2%
     - run 031
   * - Die area
     - partition 1.83 to 1.95 mm2, top at most 9.8 mm2
     - partition 1.886 mm2, top 9.432 mm2
     - run 031
   * - Mutants caught
     - at least 85%
     - partition 96.7% (29 of 30), top 93.3% (28 of 30)
     - run 031 (run 029: top 96.7%)
   * - Coverage
     - at least 90% of lines and of branches
     - partition 100% and 99.39%, top 99.66% and 99.56%
     - run 031

Closed
------

* The BIST status copy at a core reset, commit 3666bb6, signed off by run 031 in every mode (run record 031). Status
  reads with done 8 ns behind the fail bits at 32 assertions of ``rst_n`` after failing runs never show done 1 without
  the run's fail bits, and the copy with the fail bits in the reset fails with 92 errors (review row 32, RTL only).
  The specification's two sentences of review row 33 are corrected.
* The BIST crossings at commit 5dc7e92, signed off by run 030 in every mode (run record 030). Starts from the TAP with
  ``tck`` stopped after Update-DR, also with ``trst_n`` 10 periods later, and from AHB with ``hclk`` stopped pass in
  the bench on the RTL and both netlists (review row 29). Status reads with the fail bits or done delayed at the
  synchronizers never show done 1 without the run's fail bits, and both bad copies fail (review row 30, RTL only).
* The specification's rules of review row 31, in the documents alone.
* Release 1.1 at commit 648eacd: runs 028 and 029 with SIGNOFF PASS for both levels and both workloads and every own
  check passing, and the four runs with ``--release`` (run record 029). The plain sign-off runs judge the kit's
  extra DRC rules with no marker, and the ``--release`` runs leave them out at this size (review row 25). BIST flags exactly the failing SRAM for every injected fault class on the RTL and on
  both final netlists (review row 26). The grid's current density is within the LEF's limits (review row 27). The
  timed shift simulation passes through every chain at the fast and slow corners, at the partition and across the top's
  staggered crossings (review row 28).
* Release 1.0 at commit 9beebf6: run 026 is one ``make signoff`` from a clean checkout with SIGNOFF PASS for both
  levels and both workloads, every own check passing and ``signoff/pending`` empty, and the four runs pass with
  ``--release`` (run record 026).
* Specification, plan, bank pipeline note, constraints note, model note, review table, scan and reset check note,
  strict antenna check note, hand-off views note and integration notes (``doc/``).
* Python bit-exact and cycle models, and the two Murphi models (``make model``, both pass).
* RTL of every unit at full size, frozen at db65137, with a hit-queue depth of 8. The segment generator was cut for
  timing at 5d8a1ef, which took the top's placement from -2.83 ns to +0.39 ns.
* The bench has twelve runs, all passing on the RTL and on both levels' netlists, BIST and TAP included, in the
  sign-off runs of run 026. Mutants and coverage are above their limits at both levels.
* The partition on the outline at freeze: 1,680.00 x 1,122.66 um (1.886 mm2) at 52.2% routed utilization, with SIGNOFF
  PASS for both IR workloads in runs 024 to 026, and in the release runs of runs 025 and 026, which also pass the lock
  and record checks. Its setup margin is +0.152 ns in run 026 (+0.089 ns in run 022), with every flow stage before the
  ECO timed with the sign-off's corner capacitance (review row 24).
* The top on the outline at freeze, routed to GDS at 3,480.64 x 2,709.84 um (9.432 mm2), with its clock tree balanced
  after the muxes, and SIGNOFF PASS for both IR workloads in runs 025 and 026, and in run 026's release runs. Its
  electrical check failed in run 024 on one buffer at its capacitance limit, which the ECO now upsizes after routing
  (review row S16). ``equiv`` and ``rtl`` pass with ``u_part0``'s rewired ``scan_in`` pins held at 0 beside
  ``scan_en`` (Timing constraints, section Sign-off settings).
* A diode fixed beside every input pin at the floorplan (review row 17). The strict antenna check's partition probe
  marks no gate behind an input pin on the partitions of runs 023 and 024, where it marked two in run 022.
* Every ``scan_in`` is buffered at both levels (review row S14), and the partition's electrical check passes in runs
  024 to 026.
* The partition's timing views read their extraction back from a SPEF (review row S13), and ``make views`` on the
  builds of runs 024, 025 and 026 exits 0 at both levels with no fault at any corner (Hand-off views).
* Both IR workloads at both levels, each a whole sign-off run: func (readout during drawing) and shift (all chains,
  staggered scan clocks).
* ``make signoff`` rebuilds both levels to GDS and runs ``make signoff-checks``, which runs the command on both levels
  for both workloads and the project's own checks (flat timing, hold-buffer share, shift launch separation, chain rules,
  shift simulation on the final netlists, four-state reset simulation, the strict antenna check and the routed
  floorplan rules, each with bad inputs that must fail). Run 020 ran it from a fresh clone of 5b64a57 with exit 0, and
  run 024 from a fresh clone of 7da26c0, with exit 1 on the two failures of its top (run record 025). Run 026 ran it
  from a fresh clone of 9beebf6 with exit 0.
* The shift simulation passes through every chain of both levels in runs 025 and 026, and at the partition also in
  Icarus. The Icarus run had failed on chains 6 and 7 in runs 023 and 024, with 520 and 500 mismatches, on a race of the
  zero-delay cell models, and commit 37101d3 gives every flop and latch 100 ps from clock to output in that run (Scan
  and reset checks, section Icarus race on runs 023 and 024).
* The strict antenna check passes on the partition's and the top's GDS and on the partition's probe in runs 025 and 026
  (review rows 17, S12 and S15), and ``signoff/pending`` is empty.
* SRAM inputs on long nets get antenna diodes (review row S11). The strict antenna check marks no SRAM gate on the
  partitions of runs 021 to 024.

Open
----

* The top's timed shift runs take one chain at a time on netlists pruned to the chain's scan path, with the delays
  of the full layout, and shift only. The whole top (``make shift-timed-top``) had not finished annotating its SDF in
  Icarus after 37 minutes and is not part of ``make signoff``. Capture at the top is therefore timed by static timing
  alone (flat timing check, capture mode, fast hold +0.035 ns in run 031).
* The status crossing's order rests on the copy's gap of 8 core cycles, which the crossings check does not judge. It
  is tested on the RTL only (``make bist-status-rtl``), with the delays forced by the bench and no metastable first
  stage modelled. Each of its ``rst_n`` assertions follows a finished failing run. None comes during a run or
  together with ``hresetn`` or ``trst_n``, and busy is never delayed.
* Surviving mutants. Run 025 left four of the partition's 30 mutants alive. Three of them are now caught by the bench
  at ea7a031: the decay sweep of the ``edges`` run covers every lane of every bank from high counts, the same run sends
  queued hits on words one address bit apart, and every release of ``rst_n`` outside test mode is checked against the
  fixed time to the readies, which the Interface specification now gives. Four mutants survive in run 031, and we see
  no port rule of the sign-off's bench that could show any of them.

  * Partition, a bit of the hit queue's count stuck at 0 where it makes ``head_valid`` (bit 4). The count never exceeds
    the queue depth of 8 while the sender keeps to its credits, so the bit is always 0.
  * Partition control, the BIST engine's ``after_reset`` stuck at 1 where it ends ``run_active``. The engine then takes
    an abort after its own run has finished, which clears its fail bits and changes nothing else at its ports. The top
    never sends an abort to a finished engine, so no run of the sign-off's bench shows it. Our partition fault run does,
    since it drives the partition's ports and injects a fault into an SRAM model, which the sign-off's bench may not
    reach. ``make bist-faults-bad`` fails on this mutant with the fail bits of the finished run cleared.
  * Top, the test enable of one queue entry's clock gate stuck at 0. On the RTL it shows only in capture, in the count
    of a hit that waits in that entry over a pulse, which then depends on what the top drives to an idle bank. The
    specification leaves that open. On the netlist the gate would stop the entry's flops in shift, so the chain through
    them would fail the flush check of the shift simulation.
  * Top, the status copy's ``copy_fresh`` never reset. The flag only makes the copy load its fail bits once after a
    reset whatever they hold. Without it they still load whenever they differ from the engines' bits, so in two-state
    simulation, as in the sign-off's mutant runs, nothing changes at a port. In four-state simulation the copy stays
    unknown after power-up, and ``make bist-status-bad`` fails on this mutant (``BIST_STATUS`` reads X after reset).

* Both levels are larger than planned: 22,454 placed cells per partition (run 031) against 15,000, and 34,672 at the
  top against 14,000, because exact clipping keeps the segment datapath 33 to 35 bits wide.
