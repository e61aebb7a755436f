Run 030: the top with mended BIST crossings
===========================================

Two faults in the top's BIST crossings changed the top's RTL, so the top was laid out again and both levels were signed
off again. The partition's RTL, constraints and flow did not change.

Cause and fix
-------------

* The TAP drove its start and abort while in Update-DR, and ``tpe_cdc_command`` loaded the command at the edge that
  leaves Update-DR and raised its request one edge later. A TAP run therefore started only at the second rising edge of
  ``tck`` after the one that enters Update-DR, and a tester that stops TCK in Run-Test/Idle left the command in the
  ``tck`` domain, where a later ``trst_n`` cleared it. The AHB command waited for two ``hclk`` edges after its data phase
  in the same way. The TAP now takes the command at the edge that enters Update-DR, the AHB registers at the edge that
  ends the data phase, and the crossing raises its request at the edge that loads the command (commit 5dc7e92).
* The 18 status bits reconverge in ``hclk`` and ``tck`` after separate synchronizers, while the BIST controller changed
  done and the fail bits at one core edge. A destination edge between their arrivals read done 1 with the fail bits 0.
  ``tpe_cdc_bist`` now sends a copy of the status in which the fail bits change only while done is 0 and at least 8
  core cycles (68 ns) apart from done and busy. The crossing entry names the copy and its scheme.

The benches that show both faults fail on the RTL before the change (commit 3366db0) and pass after it:

.. code-block:: text

   ERROR [651355.4 ns] start from the TAP, tck stopped: readies still high 71.0 ns after the command edge at 651284.4 ns
   ERROR [704247.0 ns] start from the TAP, tck stopped, trst_n 10 tck periods later: command not executed (BIST_STATUS never busy)
   FAIL: hclk edge at 143524.7 ns reads 0x2: done 1 with fail bits 0x0000, expected 0x0200 (run 3, ...)
   BIST STATUS FAIL: 55 errors in 12 runs

After the change the readies fall at the fifth ``core_clk`` edge after the command edge in all three stopped-clock
cases (limit 6), and ``bist-status-rtl`` passes its 12 runs with a least gap of 76.6 ns at the synchronizers' inputs.

The run
-------

The machine had been replaced, so the build folder started empty. The partition was built with
``make flow-partition-route`` at 3366db0 (its inputs are those of 5dc7e92) and the top with ``make flow-top-route`` at
5dc7e92, 8 flow threads each (06:12 to 07:31). ``make signoff-checks SIGNOFF_FLAGS=--record`` was started at 4eed480
and stopped at once, because a picture target beside it ran the top's ECO and final stages again. After
``make flow-top-route`` had rerun them (DEF byte for byte the same) it ran again from 08:31 and exited 1 at 10:02 on
the top's two sign-off runs; every own check passed. The top's sign-off runs were then repeated at d4bdc7d after the two
bench changes below, and the checks that read their outputs (``grid-current``, ``shift-timed-top-chains``) after them.

The top's outline follows its cells: the spine grew by one row, so the die is 3,480.64 x 2,713.62 um (9.445 mm2,
9.432 before).

Gate-level shift runs
~~~~~~~~~~~~~~~~~~~~~

In the first sign-off runs of the top, gatesim failed the ``shift`` run on the final netlist from every start and on the
synthesized netlist from seed 3:

.. code-block:: text

   fail final/test=shift: fails from seed1, seed2, seed3, ones: BENCH FAIL 2 failed checks, first: capture reads:
   readies still low 560 rounds after rst_n

A bench copy that printed the core's BIST state showed a BIST start arriving just after the reset clear. The shift of
the run's patterns leaves their bits in the flops of the AHB side's command crossing, which only ``hresetn`` resets,
and the capture reads pulsed ``rst_n`` alone. A pending start then ran BIST after the clear, as the Interface
specification allows, and held the readies low for the whole run. The RTL has no chains and never showed it, and the
earlier netlists passed by the pattern's bits alone. The capture reads now start with ``hresetn`` asserted beside
``rst_n`` (commit 93cd171), and the copy of the bench on run 030's final netlist passed the shift run from seeds 1
to 3 and from all ones.

Mutants
~~~~~~~

The first top runs left three of the 30 mutants alive (27 of 30, limit 26). Survivor 11, the test enable of a queue
entry's clock gate, is the one of releases 1.0 and 1.1. Two are new:

* ``u_tap.instruction[3]`` stuck at 0 in the IDCODE compare made 0b1001 select IDCODE. The tap run tried nine of the
  fourteen other codes, and now tries all of them (commit d4bdc7d).
* ``~status_done`` stuck at 0 in the status copy's ``copy_fail`` lets a start after a failing run clear the fail bits at
  the edge at which done falls. No SRAM fails in the sign-off bench, so its fail bits never change and no port shows
  the mutant. ``bist-status-bad`` now has it as its second bad input, and the status bench fails on it.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Figures
   * - ``tpe_partition`` (4eed480)
     - SIGNOFF PASS, 29 checks (record written)
     - setup +0.152 ns, hold +0.049 ns; 22,454 placed cells; func power 34.09 mW, IR 0.050%; mutants 29 of 30,
       control 19 of 20; DRC 862 rules, no marker; all as run 029
   * - ``tpe_partition-shift`` (4eed480)
     - SIGNOFF PASS, 29 checks
     - shift power 12.11 mW, IR 0.024%
   * - ``tpe_top`` (d4bdc7d)
     - SIGNOFF PASS, 30 checks (record written); at 4eed480 SIGNOFF FAIL on gatesim
     - setup +0.177 ns, hold +0.049 ns; 34,793 placed cells; func power 170.7 mW, IR 0.199%; clock slew 81 ps;
       mutants 28 of 30, control 20 of 20; coverage 99.49% of lines and 99.41% of branches; crossings 16 of 16;
       DRC 862 rules, no marker
   * - ``tpe_top-shift`` (d4bdc7d)
     - SIGNOFF PASS, 30 checks; at 4eed480 SIGNOFF FAIL on gatesim
     - shift power 65.1 mW, IR 0.106%

Against run 029 the top's setup margin went from +0.191 to +0.177 ns and its hold margin from +0.040 to +0.049 ns.
``runs/signoff.csv`` holds the new figures of the top.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Run 029
     - Run 030
   * - Flat timing, slow setup and fast hold
     - +0.186 and +0.042 ns
     - +0.176 and +0.047 ns
   * - Shift launch separation
     - 6.70 ns
     - 6.79 ns
   * - Hold buffers, partition and top
     - 1.52% and 1.05%
     - 1.52% and 1.21%
   * - Chains of the top
     - 1,689 to 1,694 flops
     - 1,691 to 1,696 flops, spread 0.30%
   * - Grid current density, worst
     - 62.6% (top, func)
     - 73.4% (top, func, a Via1 to Via4 stack in the spine), partition 60.9%
   * - Shift and reset simulation, strict antenna, routed floorplan rules
     - pass
     - pass
   * - BIST faults on the final netlists
     - pass
     - pass (top 1,561 s, partition 72 s)
   * - Timed shift, partition at fast and slow, top 16 chain runs
     - pass
     - pass (partition 1,443 s and 1,515 s)
   * - ``make views``
     - exit 0
     - exit 0, 665 and 767 boundary arcs, no fault

Every bad input of these checks failed as it must. ``grid-current`` and ``shift-timed-top-chains`` ran a second time
after the top's sign-off runs at d4bdc7d, on their outputs, with the same result.

Not run
-------

* The four ``--release`` runs were not run at this commit; release 1.1 stays the last release.
* ``bist-status-rtl`` runs on the RTL only, in zero-delay simulation with the delays forced by the bench, and does not
  model a metastable first stage.
* The partition's sign-off runs and its own checks ran at 4eed480. The later bench changes touch the capture reads of
  the shift run and the tap run, which the partition's gate-level runs passed before them.
