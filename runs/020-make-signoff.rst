make signoff from a clean checkout
==================================

``make signoff`` as one command in a fresh clone of 5b64a57, with an empty ``HOME`` and only ``PATH``, ``PDK_ROOT``,
``FLOW_HOME`` and ``PYTHON_EXE`` set, at 8 flow threads and 4 sign-off threads a run. It started at 21:51:53 and ended
at 00:16:21 (2 h 24 min) with ``make signoff: exit 0``: the partition to GDS and its views (27 minutes), the top to GDS
with its three ECO passes (60 minutes), then ``make signoff-checks`` (57 minutes).

Both levels' final netlists are identical to those of the runs in the clean clone (partition of run 018, top of run
019: the same MD5 sums of ``6_final.v``), so the flow repeats exactly at a fixed thread count.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Figures
   * - ``tpe_partition``
     - SIGNOFF PASS, 28 checks
     - setup +0.336, hold +0.016 ns; 21,642 placed cells, 55.4%; func power 33.66 mW, IR 0.061%; clock slew 40 ps;
       DRC 0; mutants 86.7%; coverage 100% of lines, 99.39% of branches
   * - ``tpe_partition-shift``
     - SIGNOFF PASS, 28 checks
     - shift power 11.97 mW, IR 0.018%
   * - ``tpe_top``
     - SIGNOFF PASS, 30 checks
     - setup +0.146 ns (func and bist, slow), hold +0.039 ns (capture, fast); DRC 0; antenna clean; equiv and rtl
       pass; clock slew 73 ps, latency 3.41 ns; 34,267 placed cells, 86.1%; func power 167.0 mW (each partition at
       33.66 mW), IR 0.214%; gate-level runs 24 of 24; mutants 93.3%; coverage 99.66% of lines, 99.55% of branches
   * - ``tpe_top-shift``
     - SIGNOFF PASS, 30 checks
     - shift power 63.9 mW (each partition at 11.97 mW), IR 0.087%

The ``record`` check found every main figure within 2% of ``runs/signoff.csv``, which then held run 018's figures.
The four runs were then made again in the same clone with ``SIGNOFF_FLAGS=--record`` (``make signoff-partition``,
``signoff-partition-shift``, ``signoff-top``, ``signoff-top-shift``; all SIGNOFF PASS, ``record`` not applicable while
it renews), which wrote the file now committed: the top's hold slack, cell area, power and wire length moved from run
018's to this run's values.

Own checks
----------

``make signoff-scripts``, beside the sign-off runs, all pass:

* flat timing across both levels: slow setup +0.134 ns (func, bist), slow hold at least +0.130 ns, fast hold at
  least +0.048 ns (func, bist), no unannotated net; every bad input failed for its own reason;
* shift launch separation 6.97 ns (``scan_clk_top`` to ``scan_clk_part0``, slow);
* hold buffers 1.37% (partition) and 1.04% (top) of the standard-cell area;
* chain rules at both levels; shift simulation of every chain on both final netlists (Verilator, and Icarus for the
  partition); four-state reset simulation on the RTL and the netlists.
