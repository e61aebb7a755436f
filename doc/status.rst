Status
======

Both levels are routed to GDS and give SIGNOFF PASS for both IR workloads in run 022: ``tpe_partition``,
``tpe_partition-shift``, ``tpe_top`` and ``tpe_top-shift``. The block is not signed off, because one of the project's
own checks fails. The strict antenna check finds one gate over the ratio in the top's GDS, and two in its partition
probe, which was added after commit 48901ed and run on run 022's layout. Both are listed in ``signoff/pending`` under
``antenna_strict``. The other own checks pass.

Run 022 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of 48901ed. It took 1 h 50 min, with the
partition's stages before its ECO taken from run 021, whose inputs are unchanged, and it ended with exit 1 on the strict
antenna check alone. It also renewed ``runs/signoff.csv``. The RTL is frozen at db65137, and its logic last changed at
5d8a1ef. Figures come from run 022 (commit 48901ed) unless a row names another run. Commits after 48901ed, which
prepare run 023, are not in these figures.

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
     - bench ``throughput``, Models note
   * - Frame readout
     - at most 8,192 cycles
     - 8,192
     - bench ``workload``
   * - Readout latency
     - at most 10 cycles
     - 9, from the request edge to the first transfer
     - bench ``latency``
   * - Setup, every mode, slow corner
     - 0 ns or more
     - partition +0.089, top +0.193, flat +0.098 ns
     - run 022
   * - Hold, every mode and corner
     - 0 ns or more
     - partition +0.006, top +0.064, flat +0.047 ns
     - run 022
   * - Static IR drop, func workload
     - 2% at 1.25 times the power (1.0% top, 0.6% partition)
     - top 0.204% at 166.9 mW, partition 0.061% at 33.66 mW
     - run 022
   * - Static IR drop, shift workload
     - as above
     - top 0.085% at 63.8 mW, partition 0.018% at 11.97 mW
     - run 022, ``-shift`` runs
   * - Hold buffers
     - under 10% of the cell area
     - partition 1.27%, top 0.84%
     - ``scripts/hold_buffers.tcl`` on run 022
   * - Shift launch separation
     - at least 6 ns
     - 6.84 ns (slow)
     - ``scripts/launch_separation.tcl`` on run 022
   * - Scan chains
     - 8, lengths within 2%
     - 8 chains of 1,689 to 1,694 flops, 0.30%
     - ``scripts/check_chains.tcl`` on run 022
   * - Clock-pin slew
     - the sign-off's limit
     - top 57 ps, partition 40 ps
     - run 022
   * - DRC, LVS, antenna
     - clean
     - clean at both levels
     - run 022
   * - Antenna, strict deck (own check)
     - no gate over the kit's ratio
     - partition clean, top 1 gate at a Metal3 ratio of 249.4 (run 021: 4 gates, 512 to 760), partition probe 2 gates
     - ``make antenna-strict`` in run 022, and the probe (added after 48901ed) run by its two scripts on run 022's
       partition
   * - Die area
     - partition 1.83 to 1.95 mm2, top at most 9.8 mm2
     - partition 1.767 mm2, top 8.926 mm2
     - run 022, before the goals joined the limits

Closed
------

* Specification, plan, bank pipeline note, constraints note, model note, review table, scan and reset check note,
  strict antenna check note and integration notes (``doc/``).
* Python bit-exact and cycle models, and the two Murphi models (``make model``, both pass).
* RTL of every unit at full size, frozen at db65137, with a hit-queue depth of 8. The segment generator was cut for
  timing at 5d8a1ef, which took the top's placement from -2.83 ns to +0.39 ns.
* The bench has twelve runs, all passing on the RTL and on both levels' netlists (gate-level runs of both levels, BIST
  and TAP included, in the sign-off runs of run 022). Mutants pass at both levels, and coverage is above 99% of lines
  and branches, in CI.
* Partition routed, with its ECO stage timed with the sign-off's corner capacitance and its views written one corner a
  session. SIGNOFF PASS for both IR workloads.
* Top routed to GDS with zero overflow and its clock tree balanced after the muxes. Its ECO stage is timed with the
  sign-off's corner capacitance (slow x1.12, fast x0.88). SIGNOFF PASS for both IR workloads. The capture pass's hold
  buffers on three partition outputs had broken the Metal2 antenna ratio in run 018, and the ECO now drives such a net
  from a buffer beside the partition pin (run 019, review row S10). ``equiv`` and ``rtl`` pass with ``u_part0``'s
  rewired ``scan_in`` pins held at 0 beside ``scan_en`` (Timing constraints, section Sign-off settings).
* Both IR workloads at both levels, each a whole sign-off run: func (readout during drawing) and shift (all chains,
  staggered scan clocks).
* ``make signoff`` rebuilds both levels to GDS and runs ``make signoff-checks``, which runs the command on both levels
  for both workloads and the project's own checks (flat timing, hold-buffer share, shift launch separation, chain rules,
  shift simulation on the final netlists, four-state reset simulation and the strict antenna check, each with bad
  inputs that must fail). Run 020 ran it as one command from a fresh clone of 5b64a57 with exit 0, and the netlists
  came out identical to those of runs 018 and 019.
* SRAM inputs on long nets get antenna diodes (review row S11). The strict antenna check passes on the partition's GDS
  of runs 021 and 022, where run 020's partition had three SRAM gates at ratios up to 222.9.

Open
----

These items are being worked on and will be brought up to date after run 023.

* The strict antenna check fails on the top's GDS of run 022 (``signoff/pending``, ``antenna_strict``). The hold buffer
  behind the ``hit_word[24]`` pin of ``u_part3`` hangs on the top's Metal3 wire at a cumulative ratio of 249.4 against
  200, and the check's partition probe marks it and the one behind ``rd_req_valid`` (review row S12). In run 021 four
  gates behind ``rd_req_valid`` were marked at the top (512 to 760). The diodes that commit 48901ed puts beside the gates
  behind input pins mended those, but near the pins the legalizer set them 22 to 34 um away, where the router joins them
  above the pin's metal. The sign-off's antenna check passes the top. Commit 48ef7aa fixes a diode beside every input
  pin at the floorplan, and the rebuild of both levels on it (run 023) is not yet done.
* The partition's setup margin is +0.089 ns (run 022; +0.336 ns in run 020). In run 021 (+0.091 ns) the worst path ran
  from the decay configuration register through two weak fanout buffers into ``u_bank1``, rebuffered after the SRAM
  diodes changed the placement around the pins. Run 022's worst path was not read.
* The outline at freeze is not built yet. The layouts of run 022 are at 1,629 x 1,085 um (partition) and
  3,379 x 2,642 um (top), and the partition's die area of 1.767 mm2 lies below the goal of 1.83 to 1.95 mm2. Commit
  48ef7aa sets the partition at 1,680.00 x 1,122.66 um (1.886 mm2, aspect 1.50), with the extra width in the gap
  between the SRAMs of each strip, which puts the top at about 3,481 x 2,720 um. Run 023 is to build both.
* Three top mutants survive (clock gate test enable, partition clock mux inversion, configuration offer). The
  specification defines no port behaviour that they change.
* Both levels are larger than planned: 22,222 placed cells per partition against 15,000, and about 34,000 at the top
  against 14,000, because exact clipping keeps the segment datapath 33 to 35 bits wide.
* In run 022 the flow's stages before the ECO timed on the platform's wire estimates, and only the ECO stage saw the
  sign-off's corner capacitance. Since commit 48ef7aa every stage times with it, which run 023 will show.
