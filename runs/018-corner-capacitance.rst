Both levels with the corner's capacitance in the ECO
====================================================

The clean clone of run 017 moved to the commits below, and only what they change was run again: the partition's ECO,
final stage and views (``make flow-partition-route``; its earlier stages were up to date, with unchanged inputs), the
top from synthesis (its results removed, ``make flow-top-route``), and at the end the top's capture and shift ECO
passes and final stage once more. A clean checkout of the last commit runs the same steps in ``make signoff``; the
functional ECO pass, which the later antenna changes do not reach (it needs one antenna round and puts no gate on a
net that a partition output drives), is the one of a118460.

* a118460: the ECO and the partition's views extract with the corner's capacitance (slow x1.12, fast x0.88).
* d37a970 to c5fae4c: the top's capture pass left nets over the antenna ratio, which three and then six rounds of
  diodes did not mend (4, 3, 2, 2, 2, 2 nets). Neither a 20% margin on the ratio, nor routing the nets afresh, nor a
  diode beside each of the 69 gates that the pass put on nets driven by partition outputs mended them. The ECO now runs
  four rounds and writes the database with the nets named (``rd_rsp_data[126]``, ``[73]`` and ``[89]``, from the
  partitions into the top's readout), for the sign-off's antenna check to judge.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - Partition ECO, before / after
     - +0.491 / +0.336
     - -0.010 / +0.050
   * - Top functional ECO, before / after
     - -0.431 / +0.146
     - +0.036 / +0.083
   * - Top capture pass, before / after
     - +4.588 / +4.581
     - -0.067 / +0.033
   * - Top shift pass
     - +2.285
     - +0.083, nothing to fix

Sign-off
--------

``make signoff-partition``, ``signoff-partition-shift``, ``signoff-top`` and ``signoff-top-shift`` with
``SIGNOFF_FLAGS=--record``, and ``make signoff-scripts``, in the clone:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Figures
   * - ``tpe_partition``
     - SIGNOFF PASS, 27 checks
     - setup +0.336, hold +0.016 ns; 21,642 placed cells, 55.4%; func power 33.66 mW, IR 0.061%
   * - ``tpe_partition-shift``
     - SIGNOFF PASS, 27 checks
     - shift power 11.97 mW, IR 0.018%
   * - ``tpe_top``
     - SIGNOFF FAIL: 26 pass, ``antenna`` fails, ``equiv`` and ``rtl`` open on their rows
     - setup +0.146, hold +0.033 ns in every mode and corner; DRC 0; clock slew 73 ps, latency 3.41 ns; 34,266 placed
       cells, 86.1%; func power 167.0 mW (each partition at 33.66 mW), IR 0.214%; gate-level runs 24 of 24
   * - ``tpe_top-shift``
     - the same as ``tpe_top``
     - shift power 63.9 mW (each partition at 11.97 mW), IR 0.087%
   * - own checks
     - all pass
     - flat timing: slow setup +0.134 ns (func, bist), hold at least +0.048 ns (fast); launch separation 6.97 ns; hold
       buffers 1.37% (partition) and 1.04% (top); chains 8 x 316-317 and 8 x 1,689-1,694 (0.30%); shift simulations of
       every chain on both levels (Verilator, and Icarus for the partition) and the reset simulations pass

The top's antenna failure (3 nets at the inputs of the capture pass's hold buffers, ratios 456 to 535 against 200)
was added to the pending list after the runs had started, so both top runs say FAIL; with the row they are open. The
func power is higher than run 016's 120.2 mW because it is now counted over the readout window alone.
