Release 1.1: extra DRC rules, BIST faults, grid current and timed shift
=======================================================================

Release 1.1 keeps the RTL, constraints and flow of release 1.0. Its ``make signoff`` adds the BIST fault runs on both
final netlists, the timed shift runs of both levels at the fast and slow corners, and the grid current density check,
and the configurations name the kit's extra DRC rules. Release 1.1 is commit 648eacd with the layouts of runs 028 and
029.

Runs 028 and 029
----------------

The build folder of release 1.0 did not survive a change of machine, so run 028 rebuilt both levels. It ran
``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of 0842f17 with an empty build folder, 8 flow threads and 4
sign-off threads a run, from 19:45 to 22:21 with exit 0 (partition to GDS in about 35 minutes, the top in 55 more, the
sign-off runs and own checks in 66). 0842f17 already had the extra DRC rules and the grid current check, but not the
BIST fault runs or the timed shift runs.

Run 029 is ``make signoff SIGNOFF_FLAGS=--record`` in the same workspace. It started at 22:22 at 6139ca0, moved
there from 0842f17 by ``git pull`` with no local change. While the top's ECO ran, at 23:10 and before any check had
started, the workspace was moved to 648eacd the same way, which adds the top's chain runs and the pruning check. No
commit between 0842f17 and 648eacd changes an RTL, constraint or flow file, so the flow's synthesis to detailed routing
was up to date and did not run again, and every check ran at 648eacd. The project's ECO and final stages, the
partition's timing views and abstract, the sign-off runs and every own check did run. The run ended at 00:34 with
exit 0 (2 h 12 min, with the release runs and ``make views`` beside it from 23:10). Both levels' final DEF and Verilog netlists and the partition's three Liberty views came out byte for
byte those of run 028. The GDS files were streamed again and differ as files. The sign-off's DRC check holds each to its
database (no missing shape, no differing cell). ``runs/signoff.csv`` and the layout pictures were rewritten unchanged.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict (runs 028 and 029)
     - Figures
   * - ``tpe_partition``
     - SIGNOFF PASS, 29 checks (record written); with ``--release`` SIGNOFF PASS, 30 checks, lock and record included
     - setup +0.152 ns, hold +0.049 ns; 22,454 placed cells; func power 34.09 mW, IR 0.050%; mutants 29 of 30,
       control 19 of 20; DRC 862 rules, no marker (1,069 s in run 028)
   * - ``tpe_partition-shift``
     - SIGNOFF PASS, 29 checks; with ``--release`` SIGNOFF PASS, 30 checks, lock and record included
     - shift power 12.11 mW, IR 0.024%
   * - ``tpe_top``
     - SIGNOFF PASS, 30 checks (record written); with ``--release`` SIGNOFF PASS, 31 checks, lock and record included
     - setup +0.191 ns, hold +0.040 ns; 34,827 placed cells; func power 170.3 mW, IR 0.197%; mutants 29 of 30,
       control 20 of 20; DRC 862 rules, no marker (2,371 s in run 028)
   * - ``tpe_top-shift``
     - SIGNOFF PASS, 30 checks; with ``--release`` SIGNOFF PASS, 31 checks, lock and record included
     - shift power 64.9 mW, IR 0.090%

Every figure equals run 026's (release 1.0). The DRC check's deck item reads ``ran 862 KLayout rules`` in the plain
runs. The release runs read ``ran 590 KLayout rules`` with the note ``the kit's extra rules were not run: this is a
release of over 10,000 cells``, although the configurations set ``[decks] extra_rules = true``: the sign-off leaves
them out of such a release whatever the configuration says. The plain runs judge the same GDS with them.

Own checks
----------

The checks of release 1.0 pass as in run 026: flat timing (slow setup +0.186 ns, fast hold +0.042 ns, shift mode fast
hold +0.064 ns), shift launch separation 6.701 ns, hold buffers 1.52% and 1.05%, chains of 1,689 to 1,694 flops, shift
and reset simulations, strict antenna check and routed utilization 52.2%. The new ones:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``bist-faults-netlist``
     - BIST FAULTS PASS on both final netlists: partition 16 runs with 15 faults in its 4 SRAMs (59 s), top 18 runs,
       one fault in each of the 16 SRAMs and one in an aborted run (1,272 s)
   * - ``shift-timed-partition``
     - SHIFT PASS at the fast corner (load, flush, capture, unload, 1,187 s) and the slow corner (load and flush,
       1,113 s), every SDF path and wire annotated
   * - ``shift-timed-bad``
     - fails as it must: a lockup latch 30 ns late (mismatches on chain 3), an unknown SDF instance, no SDF
   * - ``shift-timed-prune-check``
     - 172 edges at ``scan_out[5]`` agree to the picosecond between the full netlist (1,103 s) and the pruned one;
       its bad input (the latch 0.25 ns slower) fails as it must
   * - ``shift-timed-top-chains``
     - all 16 runs pass, chains 0 to 7 at both corners, 1,694 or 1,699 bits each, 151 s for the runs
   * - ``shift-timed-top-bad``
     - fails as it must: a partition exit latch 30 ns late, the crossing wire from ``u_part1`` to ``u_part2`` 30 ns
       late, a chain flop missing from the netlist
   * - ``grid-current``
     - PASS at both levels and workloads; worst top func Via1 to Via4 stack 62.6%, partition 60.9%, shift under 29%

Lines of the grid current check (top, func):

.. code-block:: text

   tpe_top: segment currents scaled by 1.246 x 1.25 = 1.558
     VDD Via1         62.60 % of limit  0.1265 mA through 14 cuts, 0.5054 um2 at 0.4 mA/um2 = 0.2022 mA at (2278.03, 1258.74)  ok
     VSS Metal1       37.85 % of limit  0.0946 mA over 0.250 um = 0.3785 mA/um (limit 1) at (1462.37, 1489.32) to (1462.62, 1488.87)  ok
     VDD TopMetal2    12.09 % of limit  19.3499 mA over 10.000 um = 1.9350 mA/um (limit 16) at (341.06, 2632.56) to (348.06, 2632.56)  ok
   tpe_top: current density PASS

``make test`` at 6139ca0 (CI, clean clone, empty HOME) passed in 11 minutes with ``bist-faults-rtl`` (partition 16 runs
with 15 faults, top 18 runs) and ``bist-faults-bad`` (all three bad copies fail as they must, the ``after_reset``
mutant among them).

Release runs and views
----------------------

The four release runs ran in run 029's workspace at 648eacd, 3 threads each, beside run 029: the partition's from
23:10 to 23:27, the top's from 23:53 to 00:20, once run 029's partition runs had written the reports that the top
reads. Their last lines:

.. code-block:: text

   SIGNOFF PASS tpe_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tpe_partition-shift: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tpe_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS tpe_top-shift: 31 passed; not applicable: frozen, rebuilt, faults

The lock check found the two locked files unchanged, and the record check found every figure within its tolerance of
``runs/signoff.csv``. Each DRC item reads ``ran 590 KLayout rules`` with no marker.

``make views`` ran in the same workspace from 23:35 to 23:56 at 3 threads and exited 0. Every view of both levels was
read back, and the Liberty views matched their layouts at every corner (665 boundary arcs of the partition and 767 of
the top, no fault).

What failed or went unchecked
-----------------------------

* The whole top in one timed run (``shift-timed-top``) did not finish annotating its SDF in 37 minutes and was
  stopped. It is not part of ``make signoff``. The top's chains run one at a time on netlists pruned to their scan
  path, which shift only, so capture at the top is not timed in simulation. The pruning is held to a full netlist run
  on a partition chain only, not on the top.
* The sign-off's notes name what it leaves out, as in run 026: density rules, the inside of the SRAMs, glitch power,
  and flat timing of the top (the project's flat timing check covers it).
* Three mutants survive the sign-off's mutant runs (Status, section Open). The partition's control survivor is caught
  by ``bist-faults-bad``, which the sign-off does not count.
