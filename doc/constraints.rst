Timing constraints
==================

Each level has one SDC, ``constraints/tpe_top.sdc`` for the top and ``constraints/tpe_partition.sdc`` for the hardened
partition. The variable ``SIGNOFF_MODE`` (Tcl or environment) selects one of four modes, and without it the file gives
``func``, which is what the flow times. Both files name only ports and leaf pins, because sign-off reads the layout flat.
The sign-off configurations run every mode from the same file.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks at the top
     - Clock on the partition's ``clk``
   * - ``func``
     - 0
     - 0
     - ``core_clk`` 8.51 ns, ``hclk`` 20 ns, ``tck`` 40 ns
     - ``core_clk`` 8.51 ns
   * - ``bist``
     - 0
     - 0
     - as ``func``
     - ``core_clk`` 8.51 ns, BIST enable held at 1
   * - ``shift``
     - 1
     - 1
     - ``tck``, ``scan_clk_top`` rising at 0 ns, ``scan_clk_part0`` to ``scan_clk_part3`` rising at 8, 16, 24 and 32 ns
     - ``scan_clk`` rising at 0 ns
   * - ``capture``
     - 1
     - timed
     - ``tck``, all five scan clocks rising at 0 ns
     - ``scan_clk`` rising at 0 ns

Every scan clock has a 40 ns period and is high for 20 ns. Every clock carries 0.26 ns of setup and 0.05 ns of hold
uncertainty, and cells and nets carry derates of 0.95 early and 1.05 late. Clocks stay ideal until the flow sets
``clock_tree_built``, and are propagated after it.

In test mode the top's core and AHB registers run on ``scan_clk_top`` and partition k on ``scan_clk_partk``, while the TAP
stays on ``tck``. The partition has one clock in every mode, and the top places the stagger on each instance's ``clk``.

The tester pulses exactly one scan clock in each capture period. We still time the paths between domains in ``capture``
as if all five clocks fired together, which is conservative.

``scan_en`` changes only in a tester period without a scan clock pulse, and must reach every scan-enable pin before the
next pulse of any domain, one 40 ns period later. We check this in ``capture``, where ``scan_en`` is left free with the
tester's budget against ``scan_clk_top`` and every domain captures at the end of the period. The scan paths are then timed
with aligned clocks too, which they pass because each lockup latch opens half a period after its own edge. Holding
``scan_en`` at 0 there would leave it untimed in every mode.

At the top, ``bist`` is timed as ``func``, because the SRAMs and their BIST enable lie inside the partitions. In the
partition the SRAM's Liberty conditions none of its checks on A_BIST_EN, so ``bist`` times the same arcs as ``func``
apart from the enable's own register. Both ports of every SRAM are timed in ``func`` already, because the reset clear
uses the BIST port.

In ``shift`` the functional paths between the top and partitions 0 and 3 fall in 8 ns windows (top at 0 ns to
partition 0 at 8 ns, partition 3 at 32 ns to the top at 40 ns), although ``scan_en`` = 1 makes them irrelevant. The
estimate in `Partition budgets`_ leaves them about 4 ns of slack, so they stay timed without an exception.

Case analysis
-------------

.. list-table::
   :header-rows: 1

   * - Pin
     - ``func``
     - ``bist``
     - ``shift``
     - ``capture``
     - Reason
   * - ``test_mode`` (both levels)
     - 0
     - 0
     - 1
     - 1
     - selects the clock at every clock mux, bypasses the reset synchronizers, opens the clock gates and holds the SRAM
       enables low
   * - ``scan_en`` (both levels)
     - 0
     - 0
     - 1
     - free
     - the chains are idle in ``func`` and ``bist`` and shift in ``shift``
   * - ``rst_n`` (both levels), ``hresetn`` (top)
     - free
     - free
     - 1
     - free
     - the tester holds the resets released while it shifts, or the chains would be cleared
   * - ``core_clk``, ``hclk`` (top)
     -
     -
     - 0
     - 0
     - the muxes select the scan clocks, so these reach no register
   * - ``scan_clk_top``, ``scan_clk_part0`` to ``scan_clk_part3`` (top)
     - 0
     - 0
     -
     -
     - idle outside test mode, and reach only the clock muxes
   * - Q of ``u_mbist.bist_enable`` (partition)
     - free
     - 1
     - free
     - free
     - the engine's enable stays high through a March run

Port budgets
------------

Every budget counts from the mean clock arrival at the registers (``at_mean_arrival``), so that it does not move with
the insertion delay. Every input is driven by an sg13g2_buf_4, clocks included, and every minimum delay is 0.

Top
~~~

The top's budgets are the specification's, as the locked limits give them.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input and output delay (max)
     - Load
   * - samples
     - ``s_axis_*``
     - ``core_clk``
     - 3.4 ns
     - 10 fF
   * - line requests and pixels
     - ``line_req_*``, ``m_axis_*``
     - ``core_clk``
     - 4.3 ns
     - 20 fF
   * - AHB-Lite
     - ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``, ``hreadyout``,
       ``hresp``, ``hrdata``
     - ``hclk``
     - 9.0 ns
     - 10 fF
   * - JTAG, every mode
     - ``tms``, ``tdi``, ``trst_n``, ``tdo``
     - ``tck``
     - 10.0 ns
     - 10 fF
   * - scan, ``func`` and ``bist``
     - ``scan_in``, ``scan_out``
     - ``core_clk``
     - 2.13 ns
     - 10 fF
   * - tester, ``shift`` and ``capture``
     - every data and AHB port, ``scan_in``, and in ``capture`` also ``scan_en``, ``rst_n``, ``hresetn``
     - ``scan_clk_top``
     - 10.0 ns
     - as above
   * - tester, ``shift`` and ``capture``
     - ``scan_out``
     - ``scan_clk_part3``
     - 10.0 ns
     - 10 fF

The chains end in partition 3, so the tester strobes ``scan_out`` against that partition's clock. In ``func`` the scan
ports take a quarter of the core period. ``scan_out`` then leaves a lockup latch that opens at the falling edge, so that
path has about half a period and is the tightest of the test ports.

Partition budgets
~~~~~~~~~~~~~~~~~

Every data and control port of the partition is registered inside it, and the top drives and samples each one from a
register. A boundary path is therefore one register, the wire and one register, and we split it between the levels. At the
slow corner with the 5% derate, sg13g2_sdfrbpq_1 takes 0.40 ns from clock to Q and needs 0.34 ns of setup, and an
sg13g2_buf_4 that drives 400 um of wire (69 fF and 0.83 kOhm) takes about 0.31 ns. The longest spine paths are about
1.9 mm, hits from the west end to the east partitions and readout from the west partitions to the east end.

.. list-table::
   :header-rows: 1

   * - Top's part of a partition input
     - ns
   * - top register up to 300 ps after the mean
     - 0.30
   * - clock to Q
     - 0.40
   * - 1.9 mm of spine and channel, five repeaters
     - 1.55
   * - total
     - 2.25

We give the top 5.0 ns of each 8.51 ns boundary path. That leaves it 2.75 ns for detours around the SRAM strips, for the
fanout of ``cfg_decay`` and the BIST commands to four partitions, and for where its repeaters can be placed. The partition
keeps 3.51 ns for an input, of which uncertainty and setup take 0.60 ns and its own register's skew up to 0.30 ns, which
leaves 2.61 ns for the input buffer and the wire to the boundary register (about 0.5 ns). An output is the mirror image.
The partition has 8.51 - 5.0 - 0.26 = 3.25 ns for its skew, clock to Q and output buffer (about 1.1 ns), and the top's
5.0 ns covers the wire, its register's setup and its skew (about 2.2 ns). A whole boundary path is thus about 3.6 ns.

At the fast corner the top's clock to Q is 0.15 ns and a repeater 0.09 ns, so a top register that fires 0.3 ns early can
reach a partition pin about 0.06 ns before the mean. The partition's timing view gives the hold requirement at each pin,
and the top repairs that shortfall in its own spine.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - ``func``, ``bist``
     - ``shift``, ``capture``
     - Load
   * - hits, readout, configuration and BIST
     - ``hit_*``, ``rd_req_*``, ``rd_rsp_*``, ``cfg_decay``, ``bist_*``
     - 5.0 ns of 8.51 ns
     - 10.0 ns of 40 ns
     - 20 fF
   * - scan
     - ``scan_in``, ``scan_out``
     - 2.13 ns
     - 10.0 ns
     - 20 fF
   * - test controls, ``capture`` only
     - ``scan_en``, ``rst_n``
     -
     - 10.0 ns
     -

The load is a repeater's input and up to 100 um of wire to it. The partition's configuration holds these budgets as its
own limits, since the locked limits give the partition none.

Resets
------

* ``rst_n`` is asserted asynchronously and released through the synchronizers at the top (``u_clock_reset.u_reset_sync``)
  and in each partition (``u_reset_sync``). In ``func`` and ``bist`` it is bounded to 8.51 ns from the port with
  ``set_max_delay -ignore_clock_latency``, and its hold check is cut. In ``capture`` the synchronizers are bypassed and
  ``rst_n`` is a tester input, timed for recovery and removal against the scan clock.
* ``hresetn`` drives the AHB registers directly, because the AHB-Lite master releases it in step with ``hclk``. It is
  timed for recovery and removal against ``hclk`` with the AHB budget, and against ``scan_clk_top`` in ``capture``.
* ``trst_n`` is timed against ``tck`` with the JTAG budget in every mode. ``tms`` is high while it is released, so the TAP
  stays in Test-Logic-Reset whichever edge sees the release first.

Crossings
---------

Between ``core_clk``, ``hclk`` and ``tck`` there are no clock groups and no full false paths. Each crossing is bounded by
``set_max_delay 8.51 -ignore_clock_latency``, one core period, and the same paths have ``set_false_path -hold``, since
unrelated clocks have no edge to hold against. The bound keeps a synchronizer's input wire well inside one cycle of the
fastest clock. For held data it is shorter than the time the data waits, because the hold registers are loaded no later
than the edge that raises the request (one ``hclk`` cycle earlier for the configuration) and are copied at the third core
edge after that at the earliest. The
exceptions find their registers by name, and the SDC stops with an error when a name matches no register, because a
crossing without its exception would be timed edge to edge between unrelated clocks and could pass unnoticed. A new
crossing in the RTL needs an entry here and in the configuration, and the crossings check fails on any that the
configuration does not list.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Exception on
     - Scheme
   * - ``hclk`` to ``core_clk``
     - D of the first stage of ``u_cdc_config.u_sync_request`` and ``u_cdc_bist.u_ahb_command.u_sync_request``
     - synchroniser
   * - ``hclk`` to ``core_clk``
     - from ``u_cdc_config.hold_offset_i``, ``hold_offset_q``, ``hold_gain_i``, ``hold_gain_q``, ``hold_shift``,
       ``hold_decay`` and ``u_cdc_bist.u_ahb_command.hold_start``, ``hold_abort``
     - qualified by the synchronized request
   * - ``core_clk`` to ``hclk``
     - D of the first stage of ``u_cdc_config.u_sync_acknowledge``, ``u_cdc_config.u_sync_core_valid`` and
       ``u_cdc_bist.u_ahb_command.u_sync_acknowledge``
     - synchroniser
   * - ``core_clk`` to ``hclk``
     - D of the first stage of ``u_cdc_bist.g_status[*].u_sync_ahb``, from ``u_cdc_bist.status_busy``, ``status_done``
       and ``status_fail``
     - synchroniser per bit, fail bits 8 core cycles apart from done
   * - ``tck`` to ``core_clk``
     - D of the first stage of ``u_cdc_bist.u_tap_command.u_sync_request``
     - synchroniser
   * - ``tck`` to ``core_clk``
     - from ``u_cdc_bist.u_tap_command.hold_start`` and ``hold_abort``
     - qualified by the synchronized request
   * - ``core_clk`` to ``tck``
     - D of the first stage of ``u_cdc_bist.u_tap_command.u_sync_acknowledge``
     - synchroniser
   * - ``core_clk`` to ``tck``
     - D of the first stage of ``u_cdc_bist.g_status[*].u_sync_tap``, from the same status copy
     - synchroniser per bit, fail bits 8 core cycles apart from done

The BIST status bits reconverge in each destination, so each bit alone being old or new is not enough. The status copy
in ``u_cdc_bist`` changes the fail bits only while done is 0 and at least 8 core cycles (68 ns) after done last
changed, and it raises done at least 8 core cycles after the fail bits last changed. A core reset clears done and busy
at its assertion but not the fail bits, which have no reset and are loaded again 8 cycles after the release. The gap
exceeds the bound plus one destination period (20 ns for ``hclk``, 40 ns for ``tck``). When the new done reaches a first stage, the fail bits of its
run have therefore passed their second stages, even where a first stage went metastable, and a read never returns done 1
without them. The crossings check sees only the synchronizers. The ordering is tested by ``bist-status-rtl`` in
``make test``, which delays the fail bits against done at the first stages by up to a destination period, at the
starts and ends of runs and at assertions of ``rst_n`` after failing runs, on the RTL only.

In test mode the AHB and core registers both run on ``scan_clk_top``, so the ``hclk`` crossings become paths inside one
clock and are timed in full. The ``tck`` crossings stay, with ``scan_clk_top`` in place of ``core_clk``.

Each crossing is also listed with its scheme in the sign-off configuration, and the crossings check verifies the
structure: one foreign signal into each first stage, and held data taken only on the synchronized request. On the
synthesized netlists of both levels it finds every crossing above with its structure. The behaviour of the handshakes across resets, which no structure check
sees, is covered by the testbench's resets run (design review cases S2 and S3). ``rst_n`` reaches the partitions' pins as
well as the top's synchronizer, and the configuration lists those pins apart, since each partition's own check covers its
synchronizer.

Where a chain passes between the AHB, core and TAP trees, the lockup latch and the next flop sit on unrelated clocks in
``func`` and ``bist``. The library's checks on the scan input (SCD) carry no scan-enable condition, so STA times these
scan paths even while ``scan_en`` is 0, edge to edge between unrelated clocks, and on the first placed top they missed by
about 1 ns. They get the same bound and hold cut as the other crossings, from the launching clock to the scan inputs of
the flops on the other clock. The SDC adds this pair of exceptions only for a pair of clocks that some chain joins,
because an exception must match a path. The same holds between ``scan_clk_top`` and ``tck`` in test mode.

One false path lies inside one clock. In ``func`` and ``bist`` every partition runs on ``core_clk``, and the paths
between segments of a chain (from the top's last lockup latch into partition 0, from each partition's ``scan_out`` into
the next partition's ``scan_in``, and from partition 3 to the ``scan_out`` ports) start at a lockup latch that opens on
the falling edge. They would be timed as half-cycle paths over up to 1.7 mm of spine, and flat timing on the first top
with a clock tree put them at -1.23 ns. The SDC cuts every path through the partitions' scan pins in these two modes.
The reason is that ``scan_en`` is held at 0 by case analysis in both modes, so the mux-D flop at the far end selects D
and never its scan input, and the partitions' scan pins carry no other signal. The chain check confirms the second point
on the final netlists by tracing every partition scan pin to a chain. The same paths are timed in ``shift`` against the
staggered clocks and in ``capture``, where the flop takes D.

We use no multicycle path.

Timing view
-----------

The top times each partition through a Liberty view. The view is written in ``func`` with ``TIMING_VIEW=1`` in the
environment, which leaves ``test_mode`` and ``scan_en`` free with the scan budget, so that the view carries the arcs of
every mode, and sets no driver on ``clk``, because ``write_timing_model`` would add the driver's delay to every arc.
Each corner's view is written in a session of its own, from parasitics extracted with the corner's capacitance (below).

Flow parasitics
---------------

The kit has one set of extraction rules, for the nominal corner. The sign-off times the slow corner with 12% more
capacitance and the fast corner with 12% less, resistance unchanged: its SPEF files for these corners state
``C_UNIT 1.12 PF`` and ``C_UNIT 0.88 PF`` (read in the top's run 017). The flow's ECO stage and the partition's views
therefore extract with OpenRCX and scale the capacitance in the same way, one file for each corner
(``flow/scripts/extract_spef.tcl``, ``flow/scripts/abstract.tcl``). Up to c6c0cbd the ECO read both corners from one
nominal extraction: on the top of run 017 it read the worst setup path at +0.288 ns where the sign-off read -0.240 ns,
and with the corner's capacitance the same database reads -0.240 ns in the flow as well. The flow's stages before the
ECO time with the platform's per-layer wire estimates scaled in the same way, slow capacitance 1.12 and fast 0.88
times the platform's values (``flow/scripts/layer_rc.tcl``, from run 023), so placement, tree and route repair size for
what the sign-off sees.

Each partition view reads its corner's extraction back from a SPEF before ``write_timing_model``. Up to run 023 the
views took the extracted values from the database alone, which left every net of the view's timer without wire load,
and they kept the SDC's output load inside the output tables, which the top then added again.

Sign-off settings
-----------------

* Four ``[[mode]]`` entries at each level, with ``func`` first.
* ``related_clocks`` at the top names the five scan clocks, which the tester derives from one period.
* ``[[inserted]]`` lists ``scan_in`` and ``scan_out`` with ``scan_en`` held at 0, because the flow stitches the chains
  after synthesis. At the top it also holds ``u_part0``'s eight ``scan_in`` pins at 0 in both designs: the stitcher
  moves them from the ``scan_in`` ports to the top segments' lockup latches, so they differ from the RTL by
  construction, and inside the partition they reach only scan inputs, which ``scan_en`` low leaves unread (the
  partition's own ``equiv`` and ``rtl`` compare it with its ``scan_in`` ports free). ``[[inserted]]`` names only
  top-level ports; without the held pins the two checks failed on these eight macro inputs, and the proof left two
  mapper next states undecided. With them, all 3,495 next states and 336 macro inputs are proved (run 019).
* ``[power]`` takes the func workload over the window of full-rate readout during drawing that the bench's
  ``workload`` run prints. A second whole run at each level, named ``tpe_partition-shift`` and ``tpe_top-shift``
  (``make signoff-partition-shift``, ``make signoff-top-shift``), takes the shift workload over the bench's shift
  window, with the core clock of that run at the scan clocks' 40 ns; the top's shift run counts each partition at the
  power of the partition's shift run.
* ``[[allow]]`` lists the flow's lockup latches (``scan_lockup_*``), and at the top the AHB slave's constant
  ``hreadyout`` and ``hresp`` and its unread ``htrans[0]`` and ``hwdata[31:16]``. The clock gates (sg13g2_slgcp_1) are not
  reported as latches and need no entry.

Own timing checks
-----------------

The signoff command times each level on its own. Three scripts of ours measure what it does not, and
``scripts/signoff_timing.mk`` runs them.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Fails when
   * - ``flat-timing``
     - ``scripts/flat_timing.tcl``
     - setup or hold slack is negative, or a loaded net has no parasitics, in any mode at either corner
   * - ``launch-separation``
     - ``scripts/launch_separation.tcl``
     - two scan domains launch less than 6 ns apart at either corner
   * - ``hold-buffers``
     - ``scripts/hold_buffers.tcl``
     - hold buffers take more than 10% of a level's standard-cell area
   * - ``signoff-timing``
     - the three above
     - any of them fails, and each runs whatever the others give
   * - ``signoff-timing-bad``
     - the cases in ``tests/cases``
     - a bad input passes, or fails for another reason than its own

Every script also fails on a missing file, on a report line that it cannot read and on a time-out (``STA_TIMEOUT``,
one hour for each session).

Flat timing
~~~~~~~~~~~

We time the top with the four partitions flattened into it. ``scripts/extract_level.tcl`` writes each level's netlist
from its final database and extracts the level's parasitics with OpenRCX, one SPEF for each corner. The netlist keeps
the antenna diodes and leaves out only the fill cells, because the extracted nets load the diodes' pins. The kit's
extraction rules describe the nominal corner alone, so resistance and both capacitances are scaled by 1.12 for the slow
corner and by 0.88 for the fast one.

OpenSTA then reads, in a session for each mode and corner:

* the standard-cell and SRAM Liberty of the corner (slow 1.08 V and 125 C, fast 1.32 V and -40 C, the SRAM at -55 C),
* the partition's netlist, which defines ``tpe_partition``, and the top's netlist, so that ``u_part0`` to ``u_part3``
  are timed through,
* the top's SPEF, then the partition's SPEF once for each instance with ``read_spef -path``,
* ``constraints/tpe_top.sdc`` with ``SIGNOFF_MODE`` set and ``clock_tree_built`` at 1, so that every clock is
  propagated.

Note the order of the SPEF files. A net that crosses a partition pin is annotated from both files, and OpenSTA joins the
two parts only when the top's file comes first. Read the other way round, the top's file replaces the partition's part
of every such net without a warning. Both are read once more after the SDC, because OpenSTA times a port load that is
set after the SPEF wrongly until the SPEF is read again. Each corner has sessions of its own, since a session with
several corners mixes their clock latencies.

A driver whose net has no load (an unread input, a dummy load of the clock tree) needs no parasitics and is not counted
as unannotated. Each session writes ``CORNER_MODE.rpt`` with setup and hold WNS and TNS, the ten worst setup and hold
paths through a pin of a partition instance, and the worst path of each kind in full.

Before the top is routed, ``make timing-cts`` times the top's clock tree database, with placement estimates for the
top's own nets. It needs ``TPE_ALLOW_NO_TOP_SPEF=1`` on make's command line, prints a warning, and never reports a
pass. Sign-off does not set it, and the value is not taken from the environment.

Launch separation
~~~~~~~~~~~~~~~~~

In ``shift`` the flat session also writes the early and late arrival of each register's clock, rising edge at the
source, at every register clock pin: flops, lockup latches and the SRAM clock pins. ``scripts/launch_separation.tcl``
takes each scan domain's launch window from its earliest early arrival to its latest late arrival. It measures the gap
between every pair of windows both ways round the 40 ns period, so ``scan_clk_part3`` at 32 ns is also held against the
top's next edge at 40 ns. The least gap at either corner must be at least 6 ns. The TAP's registers stay on ``tck`` and
belong to no window.

Hold buffers
~~~~~~~~~~~~

``repair_timing -hold`` names every buffer that it inserts ``holdN``, in the flow and in the ECO alike, and the script
finds them by that name, whatever master they were resized to later. Their area is set against the level's
standard-cell area, which leaves out fill cells and macros (the SRAMs in the partition, the partitions at the top). Each
buffer is classed by the timing endpoints that its output reaches, and the first class that matches wins:

#. SRAM inputs, where an endpoint is a pin of an SRAM.
#. Scan paths, where an endpoint is an SCD pin, a partition's ``scan_in`` or a ``scan_out`` port.
#. Boundary paths, where a port of the level or a pin of a partition starts or ends the path.
#. Other paths.

A buffer that serves several endpoints is therefore counted once, in the class that ranks first.

The flow times ``func`` only. The ECO stage repairs hold in ``capture`` and ``shift`` in passes of their own after the
``func`` pass, and those passes do not time ``func``. At the top they keep their buffers off every net with less than
0.7 ns of ``func`` setup slack at the slow corner (``TPE_ECO_GUARD_NS``, a dlygate4sd3 and the setup margin), which the
``func`` pass lists. Without the guard, the capture pass of run 031 put a dlygate4sd3 on ``line_req_valid`` and the
path to ``u_readout.request_ready`` missed setup by 0.039 ns at sign-off. The partition's passes have no guard.

Clock slew
~~~~~~~~~~

Neither SDC limits the slew on clock paths. A search of ``constraints/`` and the flow's scripts finds no
``set_max_transition``, so no clock slew script is needed.

Bad inputs
~~~~~~~~~~

``make signoff-timing-bad`` first times a tiny two-level netlist with its plain SDC and SPEF, which must pass. Each case
below must then fail with its own message.

.. list-table::
   :header-rows: 1

   * - Case
     - Input
     - Expected failure
   * - clock too fast
     - ``flat_tiny_tight.sdc``, a 0.2 ns period
     - negative setup WNS
   * - net without parasitics
     - ``flat_tiny_top_partial.spef``, which lacks one net between two partitions
     - one unannotated net
   * - missing SPEF
     - a partition SPEF that does not exist
     - the file cannot be read
   * - stalled session
     - ``flat_tiny_hang.sdc``, which waits a minute, under a 5 s time-out
     - time-out
   * - launches too close
     - ``launch_wrap_too_close.arrivals``, part 3 up to 37.2 ns and the top from 3.1 ns
     - 5.9 ns across the wrap-around
   * - domain missing
     - ``launch_missing_domain.arrivals``, without ``scan_clk_part2``
     - no register on that clock
   * - too many hold buffers
     - ``hold_buffers_heavy.def``, two scan flops and six hold buffers
     - 43.6% of the cell area
   * - missing database
     - a database that does not exist
     - the file cannot be read
   * - unrouted database
     - the partition's placed database
     - no routed net to extract

Limits
~~~~~~

* The corner scaling of the extraction is our own, so the flat figures can differ from the signoff command's by the
  difference between the two extractions.
* Hold buffers are found by name. A delay cell that a script inserts under another name is not counted.
* A hold buffer's class follows every endpoint that it reaches, not the one endpoint whose hold it was inserted for.
* The annotation report is OpenSTA's own, and no bad input shows the check on a line that it cannot parse.
* A full run of the eight flat sessions takes about eight minutes with the two corners side by side, most of it in
  ``func`` and ``bist``.

Not yet checked
---------------

* The platform's wire estimates, scaled to the corners, have not been compared net by net with the extracted corners.
  The ECO stage is the first to time with extracted parasitics and repairs what the earlier stages left.
* The flat timing check scales resistance as well as capacitance by 12% at each corner, an own choice that is more
  pessimistic than the sign-off's capacitance-only scaling (flat -0.251 ns against the sign-off's -0.240 ns on the top of
  run 017).
