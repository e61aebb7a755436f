Diodes beside the gates behind partition inputs
===============================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of 48901ed, at 8 flow threads and 4 sign-off threads a run,
from 04:31 to 06:21 (1 h 50 min). The partition's stages up to its routed database were taken from run 021, whose
inputs the commit does not change (the same files, made newer than the checkout so that the flow kept them); the
partition's ECO, final stage and views, the whole top and ``make signoff-checks`` ran anew. The commit puts a diode
beside every gate that a partition input pin drives, in the partition's ECO, for the four gates that the strict
antenna check found in run 021 (design review row S12). ``make signoff`` ended with exit 1, on the strict antenna
check of the top alone. ``--record`` renewed ``runs/signoff.csv``.

Partition
---------

The ECO placed 72 diodes beside the gates behind input pins and 39 at SRAM inputs; 22,222 placed cells. Its netlist
is the same as run 021's (the diodes are not in the netlist). Setup +0.089 ns, hold +0.006 ns (capture, fast). The
legalizer put the new diodes beside the two hold buffers at ``rd_req_valid`` and ``hit_word[24]`` 22 to 34 um away,
since the cells near the pins are locked and dense. The strict antenna check passes on the partition's GDS. Its
partition probe (a 400 um wire on the pin's own metal at every input pin, added after this run's commit and run on
its layout) marks those two hold buffers, at cumulative Metal3 ratios of 794.5 and 794.8.

Top
---

The strict antenna check of the top's GDS no longer marks the gates behind ``rd_req_valid``, but it marks the hold
buffer behind ``hit_word[24]`` in ``u_part3`` at a cumulative Metal3 ratio of 249.4 against 200 (Metal3 alone 231.1),
and no gate of the other three copies. Not mended in this run: a diode fixed beside each input pin before global placement, which the router would
join at the pin's metal, needs a rebuild of both levels.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Figures
   * - ``tpe_partition``
     - SIGNOFF PASS, 27 checks (``record`` renewed)
     - setup +0.089, hold +0.006 ns; 22,222 placed cells, 55.6%; func power 33.66 mW, IR 0.061%; clock slew 40 ps;
       DRC 0
   * - ``tpe_partition-shift``
     - SIGNOFF PASS, 27 checks
     - shift power 11.97 mW, IR 0.018%
   * - ``tpe_top``
     - SIGNOFF PASS, 29 checks (``record`` renewed)
     - setup +0.193 ns (func and bist, slow), hold +0.064 ns (capture, fast); DRC 0; antenna clean; equiv and rtl
       pass; 34,123 placed cells, 86.1%; func power 166.9 mW, IR 0.204%; clock slew 57 ps, latency 3.39 ns; mutants
       93.3%; coverage 99.66% of lines, 99.55% of branches
   * - ``tpe_top-shift``
     - SIGNOFF PASS, 29 checks
     - shift power 63.8 mW, IR 0.085%

Own checks
----------

* flat timing across both levels: slow setup +0.098 ns (func, bist), slow hold at least +0.127 ns, fast hold at least
  +0.047 ns (func, bist), no unannotated net;
* shift launch separation 6.84 ns (``scan_clk_part2`` to ``scan_clk_part3``, slow);
* hold buffers 1.27% (partition) and 0.84% (top) of the standard-cell area;
* chain rules at both levels (8 chains of 1,689 to 1,694 at the top, 0.30%); shift simulation of every chain on both
  final netlists; four-state reset simulation on the RTL and the netlists;
* strict antenna check: partition clean, top 1 gate (above); every bad input failed for its own reason.
