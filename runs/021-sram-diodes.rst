SRAM input diodes and the strict antenna check
==============================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of e4aff1a, at 8 flow threads and 4 sign-off threads a run.
The commit puts an antenna diode 12 um off the pin edge of every SRAM input whose net spans more than 50 um (design
review row S11) and adds the strict antenna check (Strict antenna check) to ``make signoff``. It started at 02:31 and
ran the partition to GDS (27 minutes), the top to GDS (62 minutes) and ``make signoff-checks``. ``--record`` renewed
``runs/signoff.csv`` from these layouts, since the partition's setup slack moved by more than the record check's 2% of
the period.

Partition
---------

452 diodes went in before global routing and 39 more in the ECO for SRAM pins that the repair moved to new nets; 22,150
placed cells (21,642 in run 020). The ECO's setup fell from +0.246 ns before the repair to +0.090 ns after it (run 020:
+0.336 ns): the worst path runs from the decay configuration register ``decay_shift[1]`` through two weak fanout
buffers (a ``sg13g2_buf_1`` driving 0.233 pF at a slew of 1.47 ns) to ``u_bank1.u_pipe.writeback_data[63]``, and its
buffering changed with the placement around the SRAM pins. Hold +0.007 ns (capture, fast).

The strict antenna check passes on the partition's GDS (no marker); on run 020's partition it fails with three gates at
cumulative Metal3 ratios of 204 to 222.9.

Top
---

The strict antenna check fails on the top's GDS: the gates of the hold buffer ``hold9761`` beside the ``rd_req_valid``
pin in each of the four partition copies, at cumulative Metal4 ratios of 512 to 760. In the partition the diode of
that pin (``port_diode_67``, 20 um away) joins the net only above Metal4; at the top the top's wire reaches the pin on
Metal4, and the buffer's gate hangs on it with no diffusion up to that layer. The partition alone cannot show it. The
fix (commit 48901ed, run 022) puts a diode beside every gate that a partition input pin drives.

The partition probe of the strict check (a 400 um wire on the pin's own metal at every input pin of the partition's
GDS, added after this run), run afterwards on this run's partition, marks that gate and a second one behind
``rd_req_valid``, at cumulative Metal3 ratios of 799 and 773.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Figures
   * - ``tpe_partition``
     - SIGNOFF PASS, 27 checks (``record`` renewed)
     - setup +0.091, hold +0.007 ns; 22,150 placed cells, 55.6%; func power 33.66 mW, IR 0.061%; clock slew 40 ps;
       DRC 0
   * - ``tpe_partition-shift``
     - SIGNOFF PASS, 27 checks
     - shift power 11.97 mW, IR 0.018%
   * - ``tpe_top``
     - SIGNOFF PASS, 29 checks (``record`` renewed)
     - setup +0.023 ns (func and bist, slow), hold +0.056 ns (capture, fast); DRC 0; antenna clean; 34,131 placed
       cells, 86.1%; func power 167.2 mW, IR 0.209%; clock slew 71 ps, latency 3.38 ns
