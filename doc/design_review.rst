Design review
=============

The plan was reviewed before any design work by working concrete cases through it: area and pins against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. A second reading
of the plan and the requirements added cases R1 to R5, and writing the interface specification added cases S1 to S4. A
review of the closure on the outline at freeze and of the hand-off added cases 17 to 24, a review of release 1.0 added
cases 25 to 28, a review of release 1.1 added cases 29 to 31, and a review of the BIST status after run 030 added cases
32 and 33. The table keeps each case that held, its severity, the fix, and the bench run (``+test=NAME``) or flow run
that covers it. Bench runs are described in the testbench; flow runs are recorded under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Offset -32768 and I = 0 give I - offset = 32768, which wraps in 16 bits and puts every I >= 0 in column 0.
     - serious
     - 17-bit difference and 17 x 16 signed multipliers; the whole 32-bit product is kept.
     - ``review``: mapper at I = -32768, 0, 32767 with offsets of -32768 and 32767.
   * - 2
     - Segment ends cap an unpacked generator at 3.95 pixels a cycle, and the credit round trip takes the rate below 3.8.
     - serious
     - The last partial cycle of a segment is filled from the next one, cut at a repeated bank. Credits and spine stages
       are in the cycle model, and the queue depth is set from the model and the cell count.
     - Cycle model rates for D = 4, 8, 16; ``throughput`` (``FIGURE increments_per_cycle``).
   * - 3
     - With p = x[1:0] ^ y[3:2], the line (0,0) to (63,252) stays in partition 0 and draws at 2 pixels a cycle.
     - serious
     - p = x[1:0] ^ h(y[7:2]) with h = y[3:2] ^ {y[4], y[5]} ^ y[7:6], the best of seven candidates in a sweep over every
       slope and phase.
     - Cycle model sweep; ``review``: worst slopes and phases.
   * - 4
     - BIST started during drawing changes A_BIST_EN next to functional accesses, loses queued hits and still returns
       credits.
     - serious
     - Quiesce before BIST, both MEN pins low a cycle each side of every A_BIST_EN change on every exit, BIST pins held low in
       test mode, counts left at zero.
     - ``bist`` and ``review``: BIST started and aborted during traffic; the assertion on the SRAM pins in the SRAM wrapper.
   * - 5
     - Staggered shift edges and an aligned capture leave no time for ``scan_en`` to serve every domain.
     - serious
     - A dead tester period between shift and capture both ways; ``scan_en`` changes only there and is timed within one
       period.
     - ``shift``; the capture mode of the constraints, which times ``scan_en`` to every scan-enable pin.
   * - 6
     - A release synchronizer on ``hresetn`` drops the first AHB write; one on ``trst_n`` swallows TCK edges.
     - serious
     - ``hresetn`` drives the registers directly and is timed for recovery and removal; ``trst_n`` resets the TAP directly.
     - ``resets``, ``registers``, ``tap``: an access in the first cycle after each reset.
   * - 7
     - Spine rows fed only from the margins and the channel drop about 20 mV against a 12 mV share.
     - serious
     - TopMetal1 straps over the spine at the partitions' pitch and offset.
     - First static IR estimate at the top.
   * - 8
     - One credit per entry returns one credit for eight merged hits, and the bank starves at about 2.3 a cycle.
     - moderate
     - One credit per hit; two can return in one cycle.
     - ``review``: long horizontal rows; partition message model.
   * - 9
     - A boundary flop on ``rst_n`` in a chain clears the partition during shift; a registered ``scan_en`` leaves shift on
       its first 0.
     - moderate
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` unregistered; a synchronizer in each
       partition; resets held while ``test_mode`` changes.
     - ``shift``; ``resets``.
   * - 10
     - Points clipped before drawing move the visible pixels of a line that leaves the window.
     - moderate
     - The line is clipped, not its end points (see R4).
     - ``review`` and ``edges``: lines leaving and re-entering the window.
   * - 11
     - A steady signal draws nothing after its first sample.
     - moderate
     - A zero-length segment increments its end point.
     - ``edges``: constant input.
   * - 12
     - A register stage on each readout spine path takes the latency to 11.
     - moderate
     - Both spine paths single-cycle; the first read of a line at edge 3.
     - ``latency`` (``FIGURE readout_latency_cycles``); first top timing run.
   * - 13
     - The column channel would carry 163 nets, 86 to 90% of its tracks.
     - moderate
     - Slow pins on the partition's south edge between the south SRAMs.
     - Floorplan rule script (pin sides).
   * - 14
     - 52% at exactly 1.5:1 needs more cell area than estimated.
     - moderate
     - 52% governs and the height follows, aspect 1.5 to 1.6:1.
     - Floorplan rule script (utilization); outline at RTL freeze.
   * - 15
     - Balancing the top's registers to the partitions' flops puts 3.3 to 3.8 ns of insertion at the port registers.
     - moderate
     - Insertion budget for each level; port registers within 300 ps of the mean.
     - First top clock tree run.
   * - 16
     - The top's AHB registers in shift launch about 2 ns from its core registers, and scan hops between the trees need hold
       delay.
     - moderate
     - The two trees balanced within 0.5 ns in test mode, a lockup latch where a top segment crosses between them.
     - Shift launch separation script.
   * - 17
     - A diode placed at a partition input before global placement is on the pin's net when the flow buffers the ports,
       so it can move behind the port buffer with the other loads, and the pin's net again holds one gate and no diode
       (``hit_word[24]`` in run 022, 249.4 against 200 in the strict antenna check of the top's GDS).
     - serious
     - Every input pin gets a diode fixed on the nearest free site at the floorplan, unconnected until port buffering,
       the tree and hold repair are done. Before global routing and again in every ECO pass the diode joins its pin's
       net, and the step fails if an input pin that drives a gate has no diode of its net within 30 um. The partition's
       abstract carries the antenna areas of every pin, so the top's own repair sees the gates behind them.
     - The strict antenna check and its partition probe: on runs 023 and 024 the probe marks no gate behind an input
       pin (run 022: two). The pin diode step's own check runs in every flow run at both levels.
   * - 18
     - The chip's wires into ``line_req_*`` and ``m_axis_tready`` run across the die to small gates, and a LEF without
       antenna areas hides them from the chip's router.
     - serious
     - Antenna gate and diffusion areas on every signal pin of both levels' LEF, and a diode fixed beside each of the
       top's inputs, as in the partition.
     - ``make views`` (every signal pin of both LEFs carries antenna data); the strict antenna check on the top's
       GDS of run 025.
   * - 19
     - The final netlist drops physical-only cells, so the antenna diodes of the GDS are missing from the netlist that
       the chip's LVS would read.
     - serious
     - The netlist for LVS keeps every physical cell that contains a device and gives the partitions as their own
       subcircuits. The integration notes say which netlist the sign-off's LVS compared.
     - ``make views`` (Hand-off views).
   * - 20
     - A partition at its largest goal (1.95 mm2) makes a top of 9.69 to 9.74 mm2 against a top bound of 9.7 mm2.
     - moderate
     - The top's bound is 9.8 mm2 in the specification's limits.
     - The sign-off's die-area goals, from run 024 on (partition 1.886 mm2, top 9.432 mm2).
   * - 21
     - The floorplan rules demanded a die aspect of at least 1.5, a placed utilization of at least 51.5% and an SRAM gap
       of exactly 40 um, which the outline at freeze breaks (aspect 1.496, about 50% placed, gap 90.88 um).
     - moderate
     - The rules judge the die aspect between 1.45 and 1.6, a core of whole sites and rows, SRAM strips flush with the
       west and east core edges at least 40 um apart, and utilization at 48% to 53.5% placed and 50.5% to 53.5% routed.
       The routed band is checked in ``make signoff`` and rejects a core grown by 100 rows.
     - ``make check-floorplan-bad`` (a core grown by 100 rows fails the routed band) and
       ``check-floorplan-routed`` in ``make signoff``: 52.2% in runs 023 and 024.
   * - 22
     - ``signoff run --release`` fails while anything is pending, so a release with a listed miss can't pass it.
     - moderate
     - Such a release is recorded as not signed off, with the release run's output naming the open item. Seen in run
       025: ``--release`` judges the sign-off's own checks only; the partition's release runs passed while the
       project's own ``antenna_strict`` row still stood in ``signoff/pending``. A release is therefore made only from a
       ``make signoff`` in which every own check passes and ``signoff/pending`` is empty, and its record says so.
     - Release record under ``runs/``; ``make signoff`` fails on any own check.
   * - 23
     - A boundary check of the Liberty views at the slow corner of the top alone, with a two-sided tolerance, lets an
       optimistic arc through while hold margins are a few picoseconds.
     - moderate
     - Every corner at both levels, setup and hold arcs, and a view may only be pessimistic against its layout, by at
       most a stated bound.
     - ``make views`` (Hand-off views).
   * - 24
     - The decay setting feeds four banks in each partition, and a copy at each bank changes the frozen RTL.
     - moderate
     - The path is mended physically first: every stage before the ECO times with sign-off's corner capacitance, so
       placement, tree and route repair size the fanout buffers for what sign-off sees.
     - Run 023: the decay path no longer appears among the partition's worst setup paths, which start at +0.535 ns
       for reg to reg (+0.089 ns in run 022); the RTL is unchanged.
   * - 25
     - Both levels are over 10,000 cells, so a ``--release`` run leaves out the kit's extra DRC rules unless the
       configuration asks for them. The release runs of release 1.0 judged the 590 main rules. The plain runs of
       run 026 did run all 862 rules on the same GDS with no marker, but no release record showed it.
     - moderate
     - ``[decks] extra_rules = true`` in both levels' configurations (commit 03025a3). The sign-off still leaves the
       extra rules out of a ``--release`` run of over 10,000 cells, so the release's record of them is the plain runs
       of the same ``make signoff`` on the same GDS, and the integration notes name the rules run.
     - The plain runs of runs 028 and 029 (862 rules, no marker); their release runs judge 590.
   * - 26
     - The SRAM models have no faults, so every simulation reads the BIST fail bits as zero. Nothing showed that a
       failing SRAM sets its own bit and no other through ``bist_fail``, ``BIST_STATUS`` and the TAP, and the BIST
       engine's ``after_reset`` stuck at 1 survived the mutant runs.
     - serious
     - The Interface specification gives the fault classes that March C- with solid backgrounds finds and misses, and
       what each status bit shows. A bench injects faults into the SRAM instances from outside the design.
     - ``bist-faults-rtl`` and ``bist-faults-bad`` in ``make test`` (the mutant's copy of ``tpe_mbist.v`` fails with the
       fail bits of a finished run cleared), ``bist-faults-netlist`` on both final netlists in ``make signoff``
       (run 029).
   * - 27
     - The supply grid's current density was never analysed at either level, and the chip team needs it before it
       accepts the grid.
     - moderate
     - An own check holds every segment and via array of each sign-off run's grid solution against the technology LEF's
       DC limits, at the workload's power scaled to the fast corner and by 1.25. In run 029 the worst is a
       Via1 to Via4 stack of the top at 62.6% of its limit (func).
     - ``grid-current`` in ``make signoff``, and its bad inputs in ``make test``.
   * - 28
     - The shift and reset simulations ran without cell delays, so hold at the crossings between the five staggered
       shift domains, the hold-critical case at the fast corner, rested on static timing alone.
     - moderate
     - SDF of both levels at the fast and slow corners from the sign-off runs' SPEF, and the shift benches run on the
       final netlists with it in Icarus, bit by bit at ``scan_out``. A lockup latch or a crossing made 30 ns late fails
       the run.
     - ``shift-timed-partition``, ``shift-timed-top-chains`` (the top one chain at a time on its pruned scan path,
       pruning held to the full netlist by ``shift-timed-prune-check``) and their bad inputs in ``make signoff``
       (run 029). Capture at the top is not timed in simulation.
   * - 29
     - The TAP drove a BIST command while in Update-DR, and the command crossing raised its request one ``tck`` edge after
       it loaded the command. A TAP run started only at the second rising edge of ``tck`` after the one that enters
       Update-DR. A tester that stops TCK in Run-Test/Idle, as IEEE 1149.1 allows, left the readies high, and a
       ``trst_n`` 10 ``tck`` periods later lost the command. The AHB command waited for two ``hclk`` edges the same way.
     - serious
     - The TAP takes the command at the edge that enters Update-DR and the AHB registers at the edge that ends the
       write's data phase, and the crossing raises its request at the edge that loads the command (commit 5dc7e92).
     - ``bist``: starts from the TAP with ``tck`` stopped and with ``trst_n`` 10 periods later, and from AHB with
       ``hclk`` stopped, each with the readies down within 6 ``core_clk`` edges; the bench on the final netlists in
       run 030.
   * - 30
     - The 18 BIST status bits passed separate synchronizers into ``hclk`` and ``tck`` while done and the fail bits
       changed at one core edge. A destination edge between their arrivals read done 1 with the fail bits 0
       (``BIST_STATUS`` 0x0000_0002 for a failing SRAM), and the crossing entry called each bit independent.
     - serious
     - The status leaves the core domain from a copy that changes the fail bits only while done is 0 and 8 core cycles
       apart from done, more than the path bound plus a destination period (commit 5dc7e92). The crossing
       entry and the constraints note give the scheme.
     - ``bist-status-rtl`` and ``bist-status-bad`` in ``make test``: fail bits or done delayed at the synchronizers by
       up to part of a destination period, every edge and read checked (55 errors in 12 runs on the RTL of 3366db0).
       RTL only.
   * - 31
     - The specification said that the readies rise at most 560 cycles after the release of ``rst_n`` and that the top
       and every partition leave reset at one edge. With ``hresetn`` held after ``rst_n`` the core waits for the AHB
       side's snapshot, so the readies rise later, and separately bounded synchronizers can take a release an edge
       apart. Eight more rules
       (hits after a request's handshake, BIST commands around ``rst_n``, the readies after an abort and others) were
       left for the reader to guess.
     - moderate
     - Interface specification, Resets, Requests on one resource and Memory BIST, and Bank pipeline, Reset clear and
       credit grant, give each rule once (commit 4eed480). No design change.
     - ``resets``: the readies at the 526th or 527th edge. No bench run was added for the other rules.
   * - 32
     - The status copy's asynchronous reset cleared done and the fail bits at one instant. After a failing run, an
       ``rst_n`` assertion let a destination edge between the two arrivals read done 1 with the fail bits 0
       (``BIST_STATUS`` 0x0000_0002 for a failing SRAM 5), and the specification called it an exception.
     - serious
     - The copy's fail bits have no reset and are loaded only through a flop that the reset clears. They keep their
       values while ``rst_n`` is low and are loaded again 8 cycles after the release, at the 12th ``core_clk`` edge
       (commit 3666bb6). The exception sentence is gone from the specification.
     - ``bist-status-rtl`` and ``bist-status-bad`` in ``make test``: 32 assertions of ``rst_n`` after failing runs at
       phases across one ``hclk`` and one ``tck`` period, done 8 ns behind the fail bits; 92 errors on the old copy.
       RTL only.
   * - 33
     - Two sentences of Requests on one resource promised more than the design keeps: the readies within 6 cycles of a
       command that follows another from the same source (a start waits for the earlier abort's handshake), and busy
       and done changing together in a read (each crosses on its own synchronizer).
     - minor
     - Both sentences state what the design does (commit 33cd701). No design change.
     - No bench run was added.
   * - 34
     - The specification gave ``BIST_STATUS`` a reset value of 0, but the status copy's fail bits have no reset (row 32):
       from power-up, or after scan test, until the copy first loads them after a release of ``rst_n``, the fail bits
       and ``fail`` read what the flops hold, while done reads 0.
     - minor
     - Resets says the fail bits are unknown until that clear, and the register table points there for them
       (commit 4127153). No design change: the fail bits are defined only in reads that show done 1.
     - No bench run was added; the power-up case was not simulated by us.
   * - R1
     - Five aligned capture pulses from separate tester pins: 0.3 ns of tester skew between ``scan_clk_top`` and
       ``scan_clk_part0`` breaks a boundary path that STA passes with 20 ps of hold slack, and all domains launch together.
     - serious
     - Exactly one scan clock pulses in each capture period, and the domains are covered by separate patterns. The capture
       mode still times the paths between domains as aligned, which is conservative.
     - ``shift`` (one capture pulse a period); capture mode of the constraints.
   * - R2
     - ``rst_n`` falling 0.3 ns after a write edge clears the address register within the SRAM's 0.85 ns address hold; an
       aborted March C- pass leaves many counts at 255; the counts after power-up are random.
     - serious
     - Every partition writes zero to all 512 words of each SRAM after every core reset and after a BIST abort, before the
       readies rise. The image reads as zero after reset.
     - ``resets`` (image zero after each core reset); ``bist`` (image zero after an abort).
   * - R3
     - A pixel hit once between readouts with K = 4 reads 1 - max(1, 1 >> 4) = 0, so a trace crossing each pixel once a frame
       is invisible.
     - serious
     - The readout sends the count before decay and writes the decayed count back, in the same register stage.
     - ``edges``: a single hit read back as 1 with decay on, then as 0.
   * - R4
     - A mapper that saturates x alone bends the line (0,0) to (1022,255) by up to 63 rows inside the window.
     - serious
     - No saturation: exact 32-bit coordinates, and the segment generator clips the true line exactly.
     - ``review``: (0,0) to (1022,255) and lines with far end points.
   * - R5
     - A one-sample trajectory (``s_axis_tlast`` on every sample) could draw nothing, and two equal samples after a break
       could give 1 or 2.
     - moderate
     - The first sample of a trajectory increments its own point at once; later segments exclude their start.
     - ``edges``: constellation input; two equal samples after a break give 2.
   * - S1
     - The router's credit counters would need the partition's queue depth, a parameter that the top may not override.
     - minor
     - Counters start at zero, and each bank grants its depth in credits after the reset clear.
     - ``resets``; partition message model.
   * - S2
     - A configuration write while the core domain copies it can give a sample a mix of old and new values.
     - moderate
     - One snapshot of all registers over a request and acknowledge handshake; the snapshot registers do not change during
       a copy.
     - ``resets`` (resets swept over the cycles of a configuration transfer).
   * - S3
     - A reset of the TAP or AHB domain during a BIST command can create a spurious start or abort.
     - moderate
     - The commands cross on a handshake that a reset of either side cannot turn into a new command.
     - ``resets`` (resets swept over a TAP BIST command).
   * - S4
     - A byte or halfword AHB write to a register could overwrite the other bytes.
     - minor
     - Writes update only the byte lanes that ``hsize`` and ``haddr[1:0]`` select.
     - ``registers``.
   * - S5
     - The TAP's ``tdo`` flop fires on the falling edge of ``tck`` through an inverter. Scan replacement kept only flops
       clocked straight from ``tck`` plain, so ``tdo`` joined chain 0 on an unstaggered, inverted clock and the chain
       passed nothing beyond it.
     - serious
     - Scan replacement also keeps plain every flop behind an inverter or buffer of an excluded clock.
     - Chain check and top shift simulation on the final netlist (run 013: eight chains pass).
   * - S6
     - In ``func`` and ``bist`` every partition runs on ``core_clk``, so the paths from a lockup latch into the next
       segment were timed as half-cycle paths and missed by 1.23 ns although ``scan_en`` is 0.
     - moderate
     - The top's SDC cuts paths through the partitions' scan pins in these two modes, with the reason written there.
     - Chain check (lockup latches and partition scan pins feed only scan inputs); shift mode times the same paths.
   * - S7
     - Hold in ``shift`` and ``capture`` at the top. The AHB registers' core-side copies become one-clock paths on
       ``scan_clk_top``, and in ``capture`` partition 3's readout data reaches the top's readout late, so hold misses by
       up to 0.46 ns. The flow repairs hold in ``func`` only.
     - serious
     - The tree builder's delay ahead of the clock muxes is removed, the scan clock ports are buffered, and the ECO
       repairs hold in ``capture`` and ``shift`` after ``func``.
     - Sign-off run 015 (hold +0.031 ns) and flat timing on it (+0.040 ns).
   * - S8
     - The sign-off power and IR checks took the func run over its whole length, configuration and idle phases
       included, and never the shift workload, so neither workload of the specification's power section was judged as
       stated.
     - moderate
     - The func workload is counted over the window of full-rate readout during drawing that its run prints, and each
       level is run whole a second time on the shift run (all chains, staggered scan clocks) over its shift window,
       the top counting each partition at the power of the partition's shift run.
     - Sign-off runs 017 and 018, ``tpe_partition-shift`` and ``tpe_top-shift``.
   * - S9
     - The flow's ECO timed both corners on one nominal extraction, while the sign-off times the slow corner with 12%
       more capacitance and the fast one with 12% less. On the top rebuilt from a clean checkout the ECO read +0.288 ns
       of setup and left the path that the sign-off read at -0.240 ns.
     - serious
     - The ECO stage and the partition's views extract with the corner's capacitance (Timing constraints, section Flow
       parasitics); the same database then reads -0.240 ns in the flow too.
     - Runs 017 (the miss) and 018 (rebuilt with the fix).
   * - S10
     - The partition's abstract has no diffusion on its output pins, so a top gate reached from a partition output over
       a long Metal2 run, which joins the pin only on Metal3, is unprotected. In run 018 three hold buffers of the top's
       capture-mode ECO pass, about 290 um north of ``u_part1``'s pins, broke the Metal2 antenna ratio (456 to 535
       against 200); the diodes beside them were joined to the net over Metal3 and did not count.
     - serious
     - The ECO's third antenna round puts a buffer beside the partition pin of each violating net that a partition
       output drives: the pin's net is then a few microns long, and the long run hangs on the buffer's drain.
     - Run 019 (the top's capture pass: 3 nets, then 1, then none; the top's antenna check passes).
   * - S11
     - The kit's antenna deck, made stricter so that a driver joined only by a higher metal does not protect a gate,
       shows three SRAM input gates in banks 0 and 1 of the partition (so in each of its four copies) at a cumulative
       Metal1 to Metal3 ratio of 204, 212 and 223 against 200, on nets without a diode. The flow's and the sign-off's
       antenna checks, which read the gate areas of the SRAM's LEF, pass them.
     - moderate
     - Each SRAM input whose net spans more than 50 um gets an antenna diode 12 um off the pin edge before global
       routing, and the ECO gives one to each such pin that a repair moved to a new net (452 and 39 in the partition of
       run 021).
     - The strict antenna check (Strict antenna check) in ``make signoff`` on both levels' GDS: no SRAM gate marked in
       run 021; on run 020's partition it fails with three gates at cumulative Metal3 ratios up to 222.9. Found in run
       019 by the same deck on the top's GDS.
   * - S12
     - The diode that the partition puts beside each input pin can join the pin's net only above Metal4 inside the
       partition. At the top the top's wire reaches the pin on Metal4, and a gate behind the pin then hangs on it with
       no diffusion up to that layer: in run 021 the hold buffer beside ``rd_req_valid`` in each partition copy, at
       cumulative Metal4 ratios of 512 to 760 against 200. The partition's own GDS is clean, and the sign-off's antenna
       check passes the top.
     - serious
     - A diode is fixed beside every input pin at the floorplan and joined to the pin's net after hold repair (row 17).
       Before that, diodes beside the gates behind input pins (commit 48901ed) were legalized 20 to 35 um away, and in
       run 022 the hold buffer behind ``hit_word[24]`` still hung on the top's Metal3 wire in ``u_part3`` (249.4).
     - The strict antenna check on the top's GDS (runs 021, 022 and 025), and its partition probe with a wire on the
       pin's metal at every input pin, which marks two gates on the partitions of runs 021 and 022 (773 to 799) and none
       on those of runs 023 and 024.
   * - S13
     - The partition's Liberty views took the extracted parasitics from the database alone, so their timer saw no wire
       load on any net, and they kept the SDC's output loads inside the output tables. On run 022's partition the view
       was off its layout by up to 3.2 ns on input arcs. The top, timed through these views, relied on the flat timing
       check for the real boundary paths.
     - serious
     - The view reads its corner's extraction back from a SPEF and clears the output loads before
       ``write_timing_model`` (commit 31e203e).
     - ``make views`` (Hand-off views): every boundary arc of both levels within 2 ps of its layout on run 024.
   * - S14
     - In run 023 the partition's ``scan_in[0]`` drove its first flop with no buffer between, since only a hold buffer,
       when one was needed, had stood there. The sign-off's port-buffer check failed it.
     - moderate
     - Scan stitching buffers every ``scan_in`` at both levels (commit 7da26c0).
     - The sign-off's electrical check on the partition of run 024.
   * - S15
     - The top's capture-mode ECO put a hold buffer on ``u_part0``'s ``rd_rsp_data[46]``, and the legalizer took its diode
       35 um away, where the router joined it above Metal3: 235.4 against 200 in the strict antenna check of run 024.
     - moderate
     - The ECO places each such diode on the free site nearest to its gate, fixed there, after the new cells are legal
       (commit ff2ef70).
     - The strict antenna check on the top's GDS of run 025.
   * - S16
     - The top's buf_2 on ``cfg_decay[3]``, driving three partition pins across the spine, stayed at 600.3 fF against its
       limit of 600 in run 024, because the ECO resizes routed drivers only within their footprint.
     - moderate
     - A driver still over its margin after the footprint-matched repair is repaired again with any footprint
       (commit 37421d3).
     - The sign-off's electrical check on the top of run 025.
