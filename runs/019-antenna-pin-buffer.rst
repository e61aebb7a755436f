Top antenna mended by a buffer at the partition pin
===================================================

The clean clone of runs 017 and 018 moved to cd9626a and then ffdfdc2, and only the top's ECO passes and final stage
ran again (``make flow-top-final``; routing was up to date). The partition is run 018's.

* cd9626a: the ECO's third antenna round puts a buffer (``sg13g2_buf_2``) beside the partition pin of each violating
  net that a partition output drives, and routes the other violating nets afresh. The violating nets are read from one
  ``check_antennas`` report; the loop that checked each net alone took most of the capture pass's 2 h 10 min in
  run 018, and the pass now takes 20 minutes.
* ffdfdc2: the top's ``[[inserted]]`` holds ``u_part0``'s ``scan_in`` pins at 0 beside ``scan_en`` (Timing
  constraints, section Sign-off settings).

Cause
-----

In run 018 the net ``rd_rsp_data[126]`` left ``u_part1``'s pin on Metal3, turned north on Metal2 and ran 291 um on
Metal2 straight into the input of the hold buffer ``hold12124``; the diodes beside the buffer were joined to the net
over a Metal3 jog. The checker's Metal2 component of the gate thus held the whole run and no diffusion: the
partition's abstract has none on its output pin. The nets ``[73]`` and ``[89]`` had the same shape.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Antenna rounds
   * - Top functional ECO, before / after
     - -0.431 / +0.146
     - +0.036 / +0.083
     - 2 nets, then none
   * - Top capture pass, before / after
     - +4.588 / +4.581
     - -0.067 / +0.039
     - 2, 3, 3 nets by diodes; 3 buffers at the pins; 1 net, mended by a diode; none
   * - Top shift pass
     - +2.285
     - +0.083, nothing to fix
     - none

Sign-off
--------

``make signoff-top`` and ``make signoff-top-shift`` in the clone, with ``signoff/pending`` still holding the two
antenna rows of run 018:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Figures
   * - ``tpe_top``
     - SIGNOFF FAIL: 29 pass; ``antenna`` fails only on its pending row ("nothing fails under the pending row
       tpe_top:antenna:nets: remove the row"); ``equiv`` 6 of 6 and ``rtl`` 6 of 6 pass
     - setup +0.146 ns (func and bist, slow), hold +0.039 ns (capture, fast); DRC 0; clock slew 73 ps, latency
       3.41 ns; 34,267 placed cells, 86.1%; func power 167.0 mW, IR 0.214%; gate-level runs 24 of 24; record within 2%
       of run 018 on 22 figures
   * - ``tpe_top-shift``
     - the same as ``tpe_top``
     - shift power 63.9 mW, IR 0.087%

Before this run, ``signoff run signoff/tpe_top.toml --only equiv`` and ``--only rtl`` on run 018's top layout with the
held pins gave 6 of 6 and 7 of 7 (all 3,495 next states and 336 macro inputs proved; the seventh item was the pending
row, then removed). The own checks were not run on this layout; ``make signoff`` runs them (run 020).

Stricter antenna deck
---------------------

The sign-off's antenna check reads the layout with the partition's abstract, and the kit's ``antenna.drc`` counts a
driver that only a higher metal joins as protection. A copy of the deck made stricter (a net is protected only by a
diode of more than 0.16 um2; no driver counts), made at run time from the kit's deck with ``sed`` and run as
``klayout -b -r strict.drc -rd input=6_final.gds -rd topcell=tpe_top -rd threads=1`` on the top's GDS of this run
(13 minutes), reported three gates, all in the cell ``tpe_partition`` and so in each of its four copies:

.. list-table::
   :header-rows: 1

   * - Gate, partition coordinates (um)
     - Inside
     - Metal1 to Metal3 ratio (at most 200)
   * - 1231.9, 931.4
     - ``u_bank1.u_sram.u_macro``
     - 222.9
   * - 1221.7, 897.8
     - ``u_bank1.u_sram.u_macro``
     - 204.2
   * - 384.5, 925.1
     - ``u_bank0.u_sram.u_macro``
     - 212.1

They lie inside the SRAM outline, behind its bottom-edge input pins, on nets without a diode; the stricter deck counts
no driver. The flow's and the sign-off's antenna checks read the SRAM's LEF gate areas and pass them. Not mended: a
diode beside the SRAM's inputs needs a rebuild of both levels. The design review lists it as S11.
