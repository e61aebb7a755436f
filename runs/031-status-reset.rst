Run 031: the BIST status copy kept in order at a core reset
============================================================

The status copy in ``tpe_cdc_bist`` kept the fail bits 8 core cycles apart from done for the changes that it made on
clock edges, but its asynchronous reset cleared done and the fail bits at one instant. After a failing run, an
assertion of ``rst_n`` could let a destination edge between the two arrivals read done 1 with the fail bits 0. The
top's RTL changed, so the top was laid out again and signed off again in every mode. The partition did not change.

Cause and fix
-------------

* The copy's fail bits now have no reset. They are loaded only through ``copy_load``, a flop that the reset clears, so
  their load enable is 0 from the instant of an assertion. Done and busy fall at the assertion, and the fail bits keep
  the values of the last run while ``rst_n`` is low. After the release the copy loads the fail bits once
  (``copy_fresh``) when done has been 0 for 8 cycles, at the 12th ``core_clk`` edge counting the first edge that
  samples ``rst_n`` high as edge 1 (commit 3666bb6).
* The Interface specification's Resets section says what a read shows while ``rst_n`` is low and after the release,
  and the exception sentence is gone. Two sentences of Requests on one resource were corrected (the readies after a
  command that follows another from the same source, and busy and done in a read), with no design change
  (commit 33cd701).

The status bench now asserts ``rst_n`` for its minimum length after 32 failing runs, at phases across one ``hclk`` and
one ``tck`` period, with done 8 ns behind the fail bits at the synchronizers. On the copy before the change (8944df5)
it fails, and it passes on 3666bb6:

.. code-block:: text

   FAIL: BIST_STATUS read at 1558579.0 ns reads 0x2: done 1 with fail bits 0x0000 and fail 0, expected 0x0020 (core reset 18 after run 30, SRAM 5, ...)
   views with done 1 and other fail bits: 8 hclk edges, 6 tck edges, 8 BIST_STATUS reads, 6 TAP captures
   BIST STATUS FAIL: 92 errors in 44 runs

   core resets: 32 after failing runs, done in flight at an hclk edge in 8 (fail bits changed in 0), at a tck edge in 6 (0)
   core reset release: status copy fail bits 0 at core_clk edge 12 to 12, first BIST_STATUS read of them 0 addressed 114.5 to 139.5 ns after it
   BIST STATUS PASS: 12 runs in 4 rounds of delays, 32 core resets after failing runs

``bist-status-bad`` has four bad copies: flags and fail bits copied together, fail bits loaded at a start without the
gap, fail bits cleared by the core reset (``tests/cases/bist_status_fail_reset.sed``), and the first load after a
reset left out of the reset. Each fails as it must.

First layout: a test-mode hold buffer on a func path
----------------------------------------------------

The top was built again from synthesis with ``make flow-top-route`` at 3666bb6 (8 flow threads, 11:46 to 12:44), and
``make signoff-checks SIGNOFF_FLAGS=--record`` ran at 05abbb9. The partition's two runs passed. Both top runs failed on
one item, and every other check of both passed, gatesim and DRC included:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.039428 ns (at least 0), line_req_valid to u_readout.request_ready$_DFF_PN0_/D
   fail setup/bist/slow_1p08V_125C: -0.039428 ns (at least 0), line_req_valid to u_readout.request_ready$_DFF_PN0_/D

The path starts with a dlygate4sd3 (0.602 ns at the slow corner) on ``line_req_valid``, which the 5_route database
does not have. The ECO's capture pass had inserted it for hold at ``u_readout.pending_line[*]``, and no pass after it
times ``func``. The func pass had left the path 0.56 ns of slack. The ECO's test-mode passes now keep their hold
buffers off every net with less than 0.7 ns of func setup slack, which the func pass lists (``TPE_ECO_GUARD_NS``, top
only, commits 53a5f04 and 6bd457f). The capture pass then put its buffers on the branches to ``pending_line``: on a
trial copy of the build the path had +0.58 ns with the ECO's extraction and capture hold at ``pending_line`` +0.20 ns.
The make signoff-checks run was stopped, and its top results are not kept.

One rerun of the ECO stopped at the end of its func pass (``STA-0341 incomplete command at end of file``) because
``eco.tcl`` was edited while it ran, to read the guard list back by timing names. It was started again at 6bd457f,
with that edit committed. In the final layout ``line_req_valid`` drives only its input buffer and its pin diode.

The run
-------

The partition was not built again. Its database is run 030's, built at 3366db0, whose inputs no later commit
changes (the setup guard is set for the top only). The top was built from synthesis at 3666bb6 (first layout above)
and its ECO and final stages were rerun with ``make flow-top-route`` at 6bd457f (14:14 to 14:42, 8 flow threads),
which left the placement and routing up to ``5_route`` as they were. The top's outline follows its cells, so the die
is 3,480.64 x 2,709.84 um (9.432 mm2, 9.445 in run 030), one spine row less than run 030.

The partition's two sign-off runs are those of the stopped ``make signoff-checks`` at 05abbb9. After the ECO the top's
two sign-off runs (``make signoff-top`` and ``make signoff-top-shift`` with ``SIGNOFF_FLAGS=--record``) and the own
checks of ``signoff-scripts``, ``signoff-after-partition``, ``signoff-after`` and ``signoff-after-top`` ran as separate
targets at 1481122 and 0d1bfeb, which change only documents and the status bench's time-out, and ``make views`` after
them. This is not one ``make signoff`` from a clean checkout.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Figures
   * - ``tpe_partition`` (05abbb9)
     - SIGNOFF PASS, 29 checks (record written)
     - setup +0.152 ns, hold +0.049 ns; 22,454 placed cells; func power 34.09 mW, IR 0.050%; mutants 29 of 30,
       control 19 of 20; all as run 030
   * - ``tpe_partition-shift`` (05abbb9)
     - SIGNOFF PASS, 29 checks
     - shift power 12.11 mW, IR 0.024%
   * - ``tpe_top``, first layout (05abbb9)
     - SIGNOFF FAIL on slack (-0.039 ns, above)
     - every other check passed
   * - ``tpe_top`` (1481122)
     - SIGNOFF PASS, 30 checks (record written)
     - setup +0.483 ns, hold +0.030 ns; 34,672 placed cells; func power 170.1 mW, IR 0.205%; clock slew 91 ps;
       mutants 28 of 30, control 20 of 20; coverage 99.66% of lines and 99.56% of branches; crossings 16 of 16;
       DRC with the kit's main and extra rules, no marker
   * - ``tpe_top-shift`` (1481122)
     - SIGNOFF PASS, 30 checks
     - shift power 64.9 mW, IR 0.091%

Against run 030 the top's setup margin went from +0.177 to +0.483 ns. The least setup path is now
``u_segment.u_step.group_y[31]`` to ``u_router.credit[2][4]`` in func. The hold margin went from +0.049 to
+0.030 ns, the output hold of ``hrdata[18]`` from the status synchronizer ``g_status[4].u_sync_ahb`` in capture and
shift at the fast corner. The mutants that survive are 11 (the queue entry clock gate's test enable, as before) and
21 (the copy's ``copy_fresh`` never reset, new), which ``make bist-status-bad`` catches in four-state simulation.
Mutant 20 of run 030 is gone with the old copy.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Run 030
     - Run 031
   * - Flat timing, slow setup and fast hold
     - +0.176 and +0.047 ns
     - +0.478 and +0.035 ns
   * - Shift launch separation
     - 6.79 ns
     - 6.73 ns
   * - Hold buffers, partition and top
     - 1.52% and 1.21%
     - 1.52% and 0.75%
   * - Chains of the top
     - 1,691 to 1,696 flops, spread 0.30%
     - 1,691 to 1,696 flops, spread 0.30%
   * - Grid current density, worst
     - 73.4% (top, func), partition 60.9%
     - 81.4% (top, func, a VDD Via1 to Via4 stack at (1955.53, 1364.58)), partition 60.9%
   * - Shift and reset simulation, strict antenna, routed floorplan rules
     - pass
     - pass
   * - BIST faults on the final netlists
     - pass
     - pass (top 1,553 s)
   * - Timed shift, partition at fast and slow, top 16 chain runs
     - pass
     - pass (partition 1,458 s and 1,414 s, top chains 110 s)
   * - ``make views``
     - exit 0
     - exit 0, 665 and 767 boundary arcs, no fault (after the top was laid out again)

Every bad input of these checks failed as it must. The hold buffer share of the top fell from 1.21% to 0.75%. We have
not traced which of the earlier buffers the new layout does without.

Not run
-------

* Of the four ``--release`` runs only the partition's ran, at c3ca82b, to try the tool's extra-rules behaviour again.
  It gave SIGNOFF PASS (30 checks, lock and record included) with the note "the kit's extra rules were not run: this
  is a release of over 10,000 cells", as the command's help on decks (version 1.6d) states. No release was made, and
  release 1.1 stays the last release.
* ``bist-status-rtl`` runs on the RTL only, in zero-delay simulation with the delays forced by the bench, and does not
  model a metastable first stage. Its resets each follow a finished failing run. None comes during a run or together
  with ``hresetn`` or ``trst_n``, busy is never delayed, and the fail bits are not delayed against done at a reset.
* The readies figures of the corrected sentence on a command after an abort (a start 0 to 4 idle ``hclk`` cycles
  after it) were not measured by a bench run of ours.
* The partition was not built again, and its sign-off runs are at 05abbb9, before the setup guard, which its flow does
  not use.
