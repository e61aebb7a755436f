Building and checking
=====================

The design builds from its own checkout with the installed tools. The Makefile drives the models, the function checks,
the physical flow of both levels (OpenROAD-flow-scripts with the project's own hooks under ``flow/scripts``) and the
sign-off. Results go to ``build/``, which may be a link to a cache folder.

Tools
-----

* The ``signoff`` command, which is the project's sign-off. Only SIGNOFF PASS from it counts as signed off.
* OpenROAD-flow-scripts (``$FLOW_HOME``, ``/opt/orfs/flow`` by default), OpenROAD and Yosys.
* Verilator 5 and Icarus Verilog.
* Python 3 and KLayout.
* The IHP SG13G2 kit under ``$PDK_ROOT/ihp-sg13g2``, with its SRAM macros.
* rumur (Debian package) for ``make model`` only.

``.ci/run`` installs ``make``, ``python3``, ``rsync`` and ``patch`` where they are missing, stops on any other missing
tool, and calls ``make test NUM_CORES=8 SIGNOFF_CORES=3``.

Commands
--------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make test``
     - the CI test: model self-test, bench, mutants and coverage at both levels, the partition flow through placement
       with its checks, the early constraint runs at both levels, the floorplan rule script, the BIST fault and BIST
       status runs on the RTL, and the bad inputs of the strict antenna check, the views check, the grid current check
       and the BIST fault and status runs
   * - ``make model``
     - the two Murphi models (outside CI)
   * - ``make flow-partition-place``, ``make flow-top-place``
     - each level through placement
   * - ``make flow-partition-route``, ``make flow-top-route``
     - each level to GDS, with the partition's timing views and abstract
   * - ``make flow-partition-picture``, ``make flow-top-picture``
     - the layout pictures in ``runs/``; like every target that depends on the final stage, they run the ECO and
       final stages again, so they must not run beside checks that read the databases
   * - ``make signoff``
     - both levels from a clean checkout to GDS, then ``make signoff-checks``
   * - ``make signoff-checks``
     - ``signoff run`` on each level for the func and the shift workload, side by side, and the project's own checks
       (``signoff-timing``, ``sim-signoff``, ``antenna-strict``, ``bist-faults-netlist`` and their bad inputs) on the
       databases as built; once the sign-off runs of a level end, the checks that read their outputs
       (``shift-timed-partition``, ``shift-timed-prune-check`` and their bad inputs after the partition's,
       ``grid-current``, ``shift-timed-top-chains`` and its bad inputs after the top's)
   * - ``make signoff-partition``, ``make signoff-partition-shift``, ``make signoff-top``, ``make signoff-top-shift``
     - one sign-off run each; the top's runs read the partition's report of the same workload
   * - ``make signoff-timing``
     - flat timing, shift launch separation and hold-buffer share (Timing constraints, section Own timing checks)
   * - ``make sim-signoff``
     - chain rules, shift simulation and four-state reset simulation (Scan and reset checks)
   * - ``make bist-faults-rtl``, ``make bist-faults-netlist``
     - memory faults injected into the SRAM models, one a BIST run, on the RTL and on both final netlists
       (Interface specification, section Memory BIST)
   * - ``make bist-status-rtl``
     - BIST runs of the top's RTL with done and the fail bits delayed against each other at the status synchronizers,
       and ``rst_n`` asserted after failing runs at 32 phases of ``hclk`` and ``tck``, checking every read for done 1
       without its run's fail bits (Timing constraints, section Crossings)
   * - ``make shift-timed-partition``, ``make shift-timed-top-chains``
     - the shift simulation with SDF from the sign-off runs' SPEF at the fast and slow corners, the top one chain at a
       time on its pruned scan path (Scan and reset checks, section Timed shift simulation); ``make shift-timed-top``,
       the whole top at once, takes hours and is not part of ``make signoff``
   * - ``make grid-current``
     - each sign-off run's supply currents against the technology LEF's current density limits (Integration notes,
       section Supply)
   * - ``make antenna-strict``
     - the strict antenna check on both GDS and on the partition probe (Strict antenna check)
   * - ``make views``
     - the hand-off views of both levels from the final databases, and their check (Hand-off views)

``make signoff SIGNOFF_FLAGS=--record`` also renews ``runs/signoff.csv``. This is needed after a change that moves a
recorded figure by more than the record check allows. With ``--release`` the sign-off applies its release bars, under
which nothing may be open. The four release runs of runs 026 and 029 (both levels, both workloads) passed every check,
lock and record included. A release of over 10,000 cells judges the kit's main DRC rules only, so the plain runs of the
same ``make signoff`` are the record of the extra rules. They judge the sign-off's own checks only, so a release also needs every own check passing in
the same ``make signoff``.

Run times
---------

In run 031 the top went from synthesis to GDS in 58 minutes at 8 flow threads, and its ECO and final stages alone
took 28 minutes. Its two sign-off runs took 47 minutes at 4 threads each, side by side and beside the own checks. In
run 030, on a new machine with an empty build folder, the partition reached GDS in 26 minutes and the top in 51
more, at 8 flow threads. ``make signoff-checks`` took 91 minutes, and one sign-off run of the top 39 to 40 minutes at 4
threads beside the other. ``make views`` at 3 threads took 35 minutes beside the checks. ``make signoff`` from a fresh
clone took 2 h 36 min in run 028, at 8 flow threads and 4 sign-off threads a run. The
partition reached GDS in about 35 minutes and the top in 55 more, and the sign-off runs and the project's own checks
took the last 66 minutes. Run 029, in the same workspace with the ECO and final stages rerun and the BIST fault and
timed shift runs added, took 2 h 12 min with the release runs and ``make views`` beside it. The partition's timed
shift runs take about 20 minutes a corner, the top's 16 pruned chain runs under 3 minutes, and the top's BIST fault
run about 21 minutes. Run 026 (release 1.0) took 2 h 13 min, and runs 020, 021 and 024 took 2 h 24 min, 2 h 12 min
and 2 h 03 min. The four release runs at 3 threads each took 17 to 27 minutes in run 029, and ``make views`` at 3
threads 21 minutes. The flow repeats exactly at a fixed thread count, so ``NUM_CORES`` is pinned for every flow run.

Run records
-----------

``runs/runs.csv`` has one row for each flow run and level, with the stage reached, WNS, TNS, hold slack, overflow,
DRC count, cell area and utilization. The runs that decided something have short records in ``runs/``, failed ones
included. ``runs/signoff.csv`` holds the figures that the sign-off's ``record`` check compares against.
