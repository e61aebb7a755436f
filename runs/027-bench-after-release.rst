Bench tests after release 1.0
=============================

Run 026 left four of the partition's thirty mutants alive. Three of them changed behaviour that the bench never
provoked, and the bench now provokes it. The design and the layouts are those of release 1.0.

* A count bit stuck at 0 at the decay shift input of one lane (bank 3, lane 3). The decay sweep of the ``edges`` run
  had high counts in a few lanes only. It now fills rows 124 to 127, pixels 0 to 31, to counts of 100 to 255 before the
  sweep of K = 1 to 15, which reaches every lane of every bank in all four partitions.
* The reset synchronizer's first stage without reset. The partitions then leave reset one edge early, and the readies
  rose after 525 cycles where the design gives 526, inside the old bound of 560. The Interface specification now gives
  the time exactly (section Resets), and the bench checks it at every release of ``rst_n`` outside test mode with
  ``hresetn`` high.
* An inverted bit of the hit queue's copy of its tail word (bank 3). A wrong merge needs two queued hits whose words
  differ in exactly that bit. The ``edges`` run now sends such pairs for every bank, partition and address bit with
  the queue backed up.

Runs
----

The mutant runs ran at ea7a031 (``signoff run --only bench,mutants,coverage``, 4 threads), and the bench and
gate-level runs at 5c5e07b on run 026's netlists (``--only bench,gatesim``, 2 threads). The commits between change
only documents.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 026 (release 1.0)
     - Run 027
   * - Partition mutants
     - 26 of 30 (86.7%), control 19 of 20
     - 29 of 30 (96.7%), control 19 of 20
   * - Top mutants
     - 29 of 30 (96.7%), control 20 of 20
     - 29 of 30 (96.7%), control 20 of 20
   * - Coverage, partition / top
     - 100% and 99.39% / 99.66% and 99.55%
     - unchanged
   * - Bench on the RTL
     - PASS
     - PASS at both levels, the ``edges`` run 2.8 to 3.5 s (was 1.2 s)
   * - Bench on the synthesized and final netlists (``gatesim``)
     - PASS
     - PASS at both levels, 24 items each

Three mutants survive, and no port rule that we can see tells them apart (Status, section Open): the queue count's
bit 4 where it makes ``head_valid`` (the credits keep the count at 8 or less), the BIST engine's ``after_reset`` stuck
at 1 (an abort after a finished run clears fail bits that the top no longer reads), and the test enable of one queue
entry's clock gate at the top (seen on the RTL only in capture, where the specification leaves an idle bank's input
open). Each survives the mutant runs of this run.

The other sign-off checks were not run again on the new bench, since the layouts and everything they read are
unchanged.
