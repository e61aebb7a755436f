Scan and reset checks
=====================

Sign-off neither traces scan chains nor simulates shifting, and its gate-level runs start from known states. Three
checks of our own cover this on the final databases and netlists of both levels: the chain rules, a shift simulation
with the tester's staggered timing, and a four-state simulation of the resets. Each runs from ``scripts/signoff_sim.mk``,
writes under ``build/gls/`` and fails with a ``FAIL:`` line and a nonzero exit.

.. list-table::
   :header-rows: 1

   * - Target
     - Check
     - Inputs
   * - ``chains-partition``, ``chains-top``
     - chain rules
     - final databases (``GLS_PART_ODB``, ``GLS_TOP_ODB``)
   * - ``shift-partition``, ``shift-top``
     - shift and capture simulation
     - final databases and the partition's netlist (``GLS_PART_NETLIST``)
   * - ``reset-rtl``, ``reset-netlist``
     - four-state reset simulation
     - the RTL of ``design.json`` and ``designs/tpe_partition.json``, the final netlists
   * - ``sdf-partition``, ``sdf-top`` (``sdf`` for both)
     - SDF of each level at the fast and slow corners
     - final databases, the sign-off runs' SPEF (``TIMED_PARTITION_SIGNOFF``, ``TIMED_TOP_SIGNOFF``)
   * - ``shift-timed-partition``, ``shift-timed-top`` (``shift-timed`` for both)
     - shift simulation with the SDF's delays
     - as above, and the final databases for the chain maps
   * - ``sim-bad``
     - each check on a bad input, which must fail for the stated reason
     - ``tests/cases/``
   * - ``shift-timed-bad``
     - the timed shift simulation on bad inputs
     - ``tests/cases/shift_timed_*``
   * - ``sim-signoff``
     - all of the above
     -

The variables default to the flow's ``6_final`` results. Until the top is routed we point ``GLS_TOP_ODB`` at its clock
tree database (``4_cts.odb``).

Chain rules
-----------

``scripts/check_chains.tcl`` runs in OpenROAD on a level's database. At the top it opens the partition's database as
well and follows each chain into every partition instance at its ``scan_in`` pin and out again at ``scan_out``. A chain
is followed from ``scan_in[i]`` through buffers and inverters to the next scan data pin, lockup latch, partition pin or
``scan_out`` port. The clock of every flop and latch is traced back through buffers, clock gates and the clock muxes (on
their test-mode input) to a port, and the shift domain is that port together with the clock mux on the way, which tells
the top's AHB tree from its core tree.

A level fails if any of these is broken:

- Exactly eight chains, chain i from ``scan_in[i]`` to ``scan_out[i]``, with no branch, dead end or loop. At the top,
  chain i enters each partition at ``scan_in[i]`` and leaves it at ``scan_out[i]``, in the order ``u_part0`` to
  ``u_part3``.
- Every scan flop of the level, partitions included, lies on a chain.
- The longest chain is at most 2% longer than the shortest.
- Between two flops of different shift domains there is a lockup latch clocked by the first one's domain, and every
  level's segment ends on such a latch. Every latch on a chain is a ``sg13g2_dllrq_1`` named ``scan_lockup_*`` with
  ``RESET_B`` tied high.
- No segment ends on the first stage of a synchronizer.
- Every clock on a chain is a shift clock, not inverted.
- Every lockup latch, every partition ``scan_out`` pin and the partition's ``scan_in`` ports drive nothing but scan
  inputs (SCD, a lockup latch's D, a partition ``scan_in`` pin or a ``scan_out`` port) through buffers and inverters.
  The top's constraints rely on this where they cut the half-cycle scan paths in ``func`` and ``bist``.

It prints each chain's length, lockup latches and domains, and writes the chain map that the shift simulation reads: each
flop's position, domain, the inversion on the way to it, and the source of its D pin where that is a buffered copy of a
scan flop or an input port.

Shift simulation
----------------

The benches ``tb/tpe_shift_partition_tb.sv`` and ``tb/tpe_shift_top_tb.sv`` share ``tb/tpe_shift_sequence.svh`` and
drive the tester's waveforms from the interface specification, section Test mode: 40 ns periods, 20 ns pulses, shift
clocks staggered by 8 ns at the top, ``test_mode`` at 1, ``scan_en`` changed only in a period with no pulse, and one
such period between the last shift and capture and between capture and the next shift. Each capture period pulses one
domain, as the specification has it, and the five domains take turns. The resets are held through the first two periods
and then released. ``scan_out`` is strobed 1 ns before the last domain's rising edge.

One sequence loads random bits into all eight chains, shifts them through once more without capture (flush), and then
runs four captures per domain, each followed by an unload that loads the next pattern. We check:

- every bit of every flush against the bit that went in,
- every bit of a domain that did not capture, which must come out as loaded,
- the captured bits of flops whose D pin is a buffered copy of a loaded scan flop or of an input port (the boundary
  registers and pipeline copies), predicted from the pattern and the driven inputs,
- the bits that a short chain passes through while the longest one is still shifting.

The other captured bits come from logic and are not predicted, so they are counted and left out. The chain map of the
level's database drives both benches, so a netlist that differs from its database shows up as mismatches.

Verilator runs the netlists with cells built from the kit's Liberty by Yosys (``read_liberty``), because it cannot run the
sequential primitives of the kit's Verilog models, and with a model of its own for ``sg13g2_slgcp_1``
(``tb/cells/sg13g2_slgcp_1.v``), which ``read_liberty`` skips. At the partition, Icarus also runs the same bench on the
kit's Verilog cell models, with one change: every flop and latch output gets 100 ps from clock to output
(``tb/cells/sg13g2_clock_to_q.sed``, applied to a copy under ``build/gls/cells/``). The clock gates and the rest of the
clock tree keep zero delay, so every clock edge still reaches all flops in the same time step. The SRAMs use the kit's
model in both.

The delay removes a race of the zero-delay models, not of the design. The kit's flops are user-defined primitives that
update their output as soon as their clock rises. Icarus then propagates the new bit and the clock edge through the
netlist's buffers one event at a time, within one time step. Where a flop's clock passes several more buffers than the
clock of the flop before it on the chain, the new bit reaches its scan input first and is taken one shift early. The
Liberty models of the Verilator run update with nonblocking assignments and cannot race this way.

Reset simulation
----------------

``tb/tpe_reset_top_tb.sv`` and ``tb/tpe_reset_partition_tb.sv`` run in Icarus (``-g2012``) with every flop and SRAM
word starting unknown. The clocks run from the start. All resets are asserted 1 ns in, so that the asynchronous resets
see an edge, and each is released at its minimum length from the interface specification, section Resets, with ``tms``
high through the release of ``trst_n``. Every input is idle and ``test_mode`` is 0.

From 1 ns after each release the benches check for 1,200 core cycles, well past the reset clear, that these outputs are
never unknown or floating, and that the readies (top) or ``bist_done`` (partition) have risen by then:

.. list-table::
   :header-rows: 1

   * - Level
     - Outputs
     - Sampled
   * - top
     - ``s_axis_tready``, ``line_req_ready``, ``m_axis_tvalid``, ``m_axis_tlast``
     - every falling edge of ``core_clk``
   * - top
     - ``hreadyout``, ``hresp``
     - every falling edge of ``hclk``
   * - top
     - ``tdo``, which the specification keeps low outside Shift-IR and Shift-DR
     - every rising edge of ``tck``
   * - partition
     - ``hit_credit``, ``rd_rsp_valid``, ``bist_done``, ``bist_fail``
     - every falling edge of ``clk``
   * - both, RTL only
     - ``scan_out``
     - with the core outputs

``scan_out`` is left out on the netlists, where each chain ends on a data register without reset. The netlist runs use the
kit's Verilog models for the cells.

Bad inputs
----------

``make sim-bad`` feeds each check an input that it must reject and looks for the reason in its output.

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Expected failure
   * - chain rules
     - the partition with the lockup latch of chain 3 bypassed (``tests/cases/chains_lockup_removed.tcl``)
     - no lockup latch before ``scan_out`` on chain 3
   * - chain rules
     - a missing database, and a file that is no database (``tests/cases/chains_not_a_database.txt``)
     - cannot read, cannot parse
   * - shift simulation
     - the partition netlist with its first scan data pin tied low (``tests/cases/shift_scan_data_tied.sed``), in
       Verilator and in Icarus
     - mismatches on the cut chain
   * - shift simulation
     - a chain map with an unparsed line (``tests/cases/shift_unparsed.map``), and a missing map
     - unparsed line, cannot read
   * - reset simulation
     - the partition RTL with the reset of the BIST fail flags removed (``tests/cases/reset_bist_fail_unreset.sed``)
     - ``bist_fail`` unknown

A case that no longer changes its input fails too, so that a renamed signal cannot turn it into a pass.

Results
-------

We ran the checks on the partition's routed database and on the top's clock tree database, with the routed partition
netlist inside the top.

.. list-table::
   :header-rows: 1

   * - Check
     - Partition (``6_final``)
     - Top (``4_cts``)
   * - chain rules
     - pass: 2,529 flops in chains of 317 and 7 x 316 (spread 0.32%), one lockup latch at each segment's end
     - fail: 13,313 flops in chains of 1,663 to 1,668 (spread 0.30%), but the TAP's ``u_tap.tdo`` flop, clocked on the
       falling edge of ``tck``, is one of the first flops of chain 0, followed by a lockup latch on the inverted ``tck``
   * - shift, Verilator
     - pass: 6 loads, 4 captures, 4,795 bits compared, 2,224 captured bits predicted, build 50 s, run 0.1 s
     - fail: chain 0 passes nothing beyond the ``tdo`` flop, and the bits captured from its flops are wrong in chains
       1 to 3, build 4 minutes, run 40 s
   * - shift, Icarus
     - pass, about 25 s
     - not run
   * - reset, RTL
     - pass: ``bist_done`` rises within the reset clear
     - pass: both readies rise within the reset clear
   * - reset, netlist
     - pass, 3 s
     - pass, 28 s
   * - bad inputs
     - every case fails for its stated reason
     -

With the ``tdo`` flop and its lockup latch moved onto ``scan_clk_top`` in a scratch copy of the top netlist, the top's
shift run passes: 22 loads and 20 captures, 239,183 bits compared at ``scan_out`` (12,180 of them predicted captures and
213,008 held by the domains that did not capture), in 35 s. The copy is not used by the targets, which fail until the
top's chains leave the TAP out.

What the checks leave out:

- The simulations have no gate or wire delays, apart from the 100 ps clock to output of the Icarus run, so they show
  the order of the chains and the capture, not the hold margins at the domain crossings. Those are timed in the
  ``shift`` and ``capture`` modes.
- About 78% of the captured bits come from logic and are not predicted. They are shifted out and compared only in the
  flush loads, not after a capture.
- The Verilator cells come from the typical Liberty's functions, not from the kit's Verilog models. The partition's
  Icarus run on the kit's models is the cross-check, and the top is too slow for it.
- ``scan_out`` after reset is checked in the RTL only.

Icarus race on runs 023 and 024
-------------------------------

On the partition netlists of runs 023 and 024, the Icarus shift run failed on chains 6 and 7 while Verilator passed,
with the kit's models at zero delay. Run 023's log:

.. code-block:: text

   FAIL: load 1 chain 6 shift 1: scan_out 1, expected 0 (position 314, u_bank3.u_pipe.read_register\[39\]$_DFF_P_)
   FAIL: chain 6: 234 mismatches
   FAIL: chain 7: 286 mismatches

A waveform of chains 6 and 7 on run 024 showed four flops that took their scan neighbour's new bit on nearly every
shift. Each is clocked from a ``clk_regs`` leaf behind 12 or 13 buffers, and the flop before it through a clock gate of
the readout and 7 or 8 buffers. On a chain step of runs 023 and 024 the capturing clock passes up to 5 more cells than
the launching one, and on run 022 at most 3, which the zero-delay models still shift correctly.

.. list-table::
   :header-rows: 1

   * - Chain
     - Launching flop (gated clock)
     - Flop that takes the new bit
     - Hold slack, shift, fast corner
   * - 6
     - ``u_readout.collect_data[16]``
     - ``u_bank3.u_pipe.read_mask[4]``
     - 29 ps
   * - 6
     - ``u_readout.rd_rsp_data[4]``
     - ``u_bank3.u_pipe.last_data[36]``
     - 59 ps
   * - 7
     - ``u_readout.collect_data[58]``
     - ``u_bank1.u_pipe.read_mask[7]``
     - 74 ps
   * - 7
     - ``u_readout.collect_data[26]``
     - ``u_bank3.u_pipe.pending1_data[53]``
     - 177 ps

The slacks come from OpenSTA on run 024's ``6_final.odb`` with ``5_4_eco_after_fast.spef``, the fast Liberty and our
constraints in the ``shift`` mode. They are met, so the chains shift in the layout. An event trace at 3,164 ns shows the
order in the simulation. Without the delay, the launching flop's Q changes before the clock of ``read_mask[4]`` rises.
With 100 ps, that clock rises first and the flop takes the old bit, as it should.

.. list-table::
   :header-rows: 1

   * - Partition netlist
     - Verilator
     - Icarus, zero delay
     - Icarus, 100 ps clock to output
   * - run 022
     - pass
     - pass
     - pass
   * - run 023
     - pass
     - fail, 520 mismatches on chains 6 and 7
     - pass
   * - run 024
     - pass
     - fail, 500 mismatches on chains 6 and 7
     - pass

Each pass compared 4,795 bits at ``scan_out``. ``make shift-bad`` on run 024's netlist still fails for each stated reason,
and the tied scan data pin gives 193 mismatches in Icarus with the delay. We did not rerun ``shift-top``, which uses
Verilator only.

Timed shift simulation
----------------------

The shift simulation above has no cell or wire delays, so it shows the order of the chains but not whether a bit
crosses a lockup latch in time. The timed run shifts the same benches through the final netlists with the delays of
the sign-off's own extraction, at the fast corner, where the requirements place the hold risk of the staggered
domains, and at the slow corner. ``scripts/shift_timed.mk`` runs it under ``build/gls/shift-timed/``.

SDF
~~~

``scripts/write_sdf.tcl`` runs in OpenSTA for each level and corner. It reads the netlist written from the final
database, which keeps the antenna diodes that the extraction loads, the corner's Liberty of the kit's cells and the
SRAM, and the SPEF of the level's sign-off run (``parasitics/fast.spef`` or ``slow.spef``). It fails if a loaded net
lacks parasitics. The SDC is read in the ``shift`` mode for its port drivers and loads. Derates and case analysis do
not reach the SDF. At the top the partition is linked as its Liberty view, so that its pins load the top's nets, and the
four partition instances' arcs are left out of the SDF, because the simulation runs the partition's own netlist.

``write_sdf`` writes every timing arc of every cell and every wire from driver to load. The script then makes the
copy that Icarus can read:

- Icarus splits an SDF instance name at every dot, escaped or not, so each escaped dot becomes ``_dot_``. The netlists
  of the simulation get the same change (``TIMED_RENAME``).
- Timing checks are dropped, since Icarus does not apply them.
- Icarus skips a conditional path (``COND``) with a warning. Every conditional path of the kit's cells has an
  unconditional one between the same pins, which is kept. Conditional paths alone would be merged into one path with
  the least minimum and the most maximum of their delays. None occur on run 028.
- The SRAM's 128 paths to single bits of ``A_DOUT`` are merged into one path to the bus, because Icarus cannot parse
  a bit in an ``IOPATH``.
- Wires from a bus port of the level to its input buffers and diodes, and from output buffers to a bus port, are left
  out. Icarus cannot annotate a wire on one bit of the annotated module's own port. ``write_sdf.tcl`` prints their
  number and largest delay. Wires on scalar ports (``clk``, ``scan_en``) and on the partition pins inside the top are
  kept.

What the simulator applies
~~~~~~~~~~~~~~~~~~~~~~~~~~

Icarus 13 runs the kit's Verilog models with their specify blocks (``-gspecify``) and the SDF's wire delays
(``-ginterconnect``). The standard cell models have no define that removes their specify blocks. The SRAM model is
compiled without ``FUNCTIONAL``, which would replace it by its functional version. The copy of the cell models under
``build/gls/cells/`` runs at 1 ps precision instead of the kit's 10 ps, which would round every annotated delay.

- Cell delays (``IOPATH``), rising and falling, for every path that the model's specify block has. An SDF path without
  an edge sets both of the kit's edge paths (``posedge A => X`` and ``negedge A => X``). Path delays are inertial, so a
  pulse shorter than the delay is lost.
- Wire delays (``INTERCONNECT``) to each load, apart from the bus port wires above.
- The fast corner takes the minimum of each SDF triple (``-Tmin``) and the slow corner the maximum (``-Tmax``).
- The kit's ``ifnone`` edge paths (68, such as the flops' ``ifnone (negedge CLK => Q)``) are not built, and Icarus
  says so when it compiles. The SDF's paths match the other paths of the same pins.
- Timing checks (``$setuphold``, ``$recrem``, ``$width``) are ignored, and their delayed signals are copies of the
  original ones. A hold or setup violation therefore shows only as a wrong bit at ``scan_out``, never as an unknown or a
  message.

The benches are those of the untimed run, compiled with ``TPE_SHIFT_SDF``, which adds the ``$sdf_annotate`` calls. The
partition bench annotates ``dut`` with ``+sdf``. The top bench annotates ``dut`` with ``+sdf`` and each of ``u_part0``
to ``u_part3`` with ``+sdf_partition``, the same file for all four, since they are one netlist. At the fast corner each
level loads a random pattern, flushes it, and then captures once in each domain and unloads (one capture at the
partition, five at the top). At the slow corner it loads and flushes. A run passes only with ``SHIFT PASS``, an
annotation line for each SDF, and no ``SDF ERROR``, ``SDF WARNING`` or VPI error in the log, so an unmatched instance
or path fails it.

Bad inputs of the timed run
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make shift-timed-bad`` runs the partition at the fast corner on three bad inputs, each for only the loads that show
its fault. In the chain's own domain the lockup latch opens 20 ns after the rising edge, so its bit reaches
``scan_out`` 19 ns before the strobe at the partition, and 28 ns before the next domain's edge at the top.

.. list-table::
   :header-rows: 1

   * - Input
     - Expected failure
   * - the SDF with both paths of ``scan_lockup_3_end`` at 30 ns (``tests/cases/shift_timed_lockup_late.sed``)
     - mismatches on chain 3
   * - the SDF naming ``scan_lockup_3_missing`` (``tests/cases/shift_timed_unknown_instance.sed``)
     - ``Unable to find scan_lockup_3_missing``, an SDF warning that fails the run
   * - no SDF file
     - ``Unable to open SDF file``

Each case also fails if its edit no longer changes the SDF.

Results of the timed run
~~~~~~~~~~~~~~~~~~~~~~~~

We ran ``make shift-timed-partition`` on run 028's partition (``6_final.odb``) with the SPEF of its sign-off run
(``TIMED_PARTITION_SIGNOFF`` set to that run's ``build/signoff/tpe_partition``). Both corners pass with every
path and wire of the SDF annotated:

.. list-table::
   :header-rows: 1

   * - Corner
     - Sequence
     - Bits compared
     - Result
     - Run time
   * - fast (``-Tmin``)
     - load, flush, one capture, unload
     - 3,106, of which 556 predicted captures
     - pass
     - 998 s
   * - slow (``-Tmax``)
     - load, flush
     - 2,543
     - pass
     - 1,016 s

``write_sdf.tcl`` wrote 18,904 cells with 38,604 paths and 47,884 wires at each corner. It left out 301 wires at the
partition's bus ports, the longest 49 ps at the fast corner and 134 ps at the slow one. The SDF takes 20 s for both
corners. ``make shift-timed-bad`` fails for each stated reason. We ran it on an extraction of our own of the same
database (``scripts/extract_level.tcl``), before the sign-off's SPEF existed, in 33 minutes.

``shift-timed-top``, the whole top in one run, has not completed. ``make sdf-top`` writes the top's SDF (33,672 cells,
70,026 paths, 81,547 wires, 281 bus port wires of at most 81 ps left out, the four partition instances left out), and
the top's bench builds with it. Its fast run was stopped after 23 minutes, before it had printed anything, and a later
try spent over 35 minutes annotating. With five SDFs, chains of 1,694 flops and five times the partition's cells, a
top run would take hours at each corner. The top's chains are therefore run one at a time on pruned netlists, as
described below, and all eight pass at both corners.

What the timed run leaves out:

- The staggered crossings between the five shift domains are simulated only at the top, in the pruned runs below.
  The partition's own run shifts one domain and covers the hold of every chain step inside the partition and of each
  segment's lockup latch.
- Timing checks are not applied, so a violation that still leaves the right bit in place (a flop that goes
  metastable in silicon) passes.
- Icarus applies one delay from each SDF triple, not a range, and no on-chip variation.
- The wires at the level's bus ports are left out, as above.

Top, one chain at a time
~~~~~~~~~~~~~~~~~~~~~~~~

In shift, only the scan path moves a bit from one flop to the next, so each chain can run alone on a netlist that
holds only what shifts it. ``scripts/scan_path_prune.py`` writes, for each chain, a copy of the top netlist and of the
partition netlist with these cells:

- every flop of the chain from the chain map, at the top and in the partition (segment i of chain i is the same in all
  four partition instances, so one pruned partition module serves them),
- the transitive fan-in of every pin of those flops except the functional data pin ``D``, through logic, buffers,
  clock gates and clock muxes, up to the ports and to the partition pins that it reaches, and then inside the
  partition from those pins,
- the latches met on the scan data path, which are the lockup latches (four at the top and one in each partition on
  chain 0, one at each level on the others, as the chain rules list them),
- the tie cells that these cones reach.

A cone stops at any other sequential cell, whose output is left undriven. On every chain this is the second stage of
a reset synchronizer, which ``test_mode`` bypasses. ``D`` of each kept scan flop and the functional enable ``GATE`` of
each clock gate are left open. In the kit's models an unknown ``D`` does not reach ``Q`` while ``SCE`` is high (the
scan mux primitive selects ``SCD``), and ``SCE`` high holds the clock gate open whatever ``GATE`` is. Pin directions
and cell kinds come from the kit's Verilog models, and a cell without a model fails the script.

The SDF of each level is filtered to the same cells. A ``CELL`` entry stays if its instance is kept, and a wire stays
if both of its ends are kept and connected, with the four partition instances kept whole at the top, so that the wires
into their clock, scan enable, test mode and reset pins and the chain's crossings between partitions stay annotated.
Every delay is the one the full layout's SDF gives, computed with all the loads that the pruning removes. The pruned
chain takes 800 to 930 of the top's 33,672 SDF cells and 530 to 650 of the partition's 18,904.

Each run is the top bench at its corner with ``+chain=N``, which compares chain N alone and ignores the other
``scan_out`` bits, and with ``+patterns=0``. It loads random bits into every chain and flushes them, and every bit of
the load is compared at ``scan_out[N]`` as it leaves during the flush. The SDF rules of the full run hold, so any SDF
warning fails it. ``make shift-timed-top-chains`` runs the eight chains at both corners, four runs at once under
``nice``, and fails if any run fails or compares fewer bits than its chain has flops. After ``make sdf`` it reads the
level SDF and netlists from ``$(TIMED_OUT)/sdf`` and writes the chain map itself. ``TIMED_CHAINS_SDF`` and
``TIMED_CHAINS_MAP`` point it at an existing SDF folder and chain map instead.

We ran ``make shift-timed-top-chains`` with ``TIMED_CHAINS_SDF`` set to SDF written by ``make sdf`` from run 028's
sign-off SPEF (its layouts equal run 029's) and ``TIMED_CHAINS_MAP`` set to the top's chain map of the same databases.
The 16 runs took 116 s, four at once on a shared machine, and the whole target 149 s with the pruning and the
builds:

.. list-table::
   :header-rows: 1

   * - Chain
     - Bits compared
     - Fast (``-Tmin``)
     - Slow (``-Tmax``)
   * - 0
     - 1,694
     - pass, 26 s
     - pass, 26 s
   * - 1
     - 1,699
     - pass, 27 s
     - pass, 26 s
   * - 2
     - 1,699
     - pass, 18 s
     - pass, 21 s
   * - 3
     - 1,699
     - pass, 31 s
     - pass, 16 s
   * - 4
     - 1,699
     - pass, 22 s
     - pass, 27 s
   * - 5
     - 1,699
     - pass, 19 s
     - pass, 29 s
   * - 6
     - 1,699
     - pass, 34 s
     - pass, 17 s
   * - 7
     - 1,699
     - pass, 12 s
     - pass, 33 s

The bits compared are the whole load of the chain (1,694 flops on chain 0, 1,689 on the others) plus, on the shorter
chains, the five bits of each load that leave while chain 0 is still shifting. Every run annotated all five SDFs with
no warning. On the tops of runs 030 and 031, laid out again after the BIST crossing and status copy changes, the
chains hold 1,691 to 1,696 flops and all 16 runs pass again, comparing 1,696 to 1,701 bits.

``make shift-timed-top-bad`` runs chain 6 at the fast corner on three bad inputs:

.. list-table::
   :header-rows: 1

   * - Input
     - Expected failure
     - Seen
   * - the partition SDF with both paths of ``scan_lockup_6_end`` at 30 ns (``tests/cases/shift_timed_top_lockup_late.sed``),
       past the 28 ns from the latch opening to the next partition's edge
     - mismatches on chain 6
     - 855 mismatches
   * - the top SDF with the wire from ``u_part1/scan_out[6]`` to ``u_part2/scan_in[6]`` at 30 ns
       (``tests/cases/shift_timed_top_crossing_late.sed``)
     - mismatches on chain 6
     - 884 mismatches
   * - a chain map whose first flop of chain 6 the netlist lacks (``tests/cases/shift_timed_top_unknown_flop.sed``)
     - ``is not in the top netlist`` from the pruning
     - as expected

Every bit passes each crossing on its way in or out, so a late crossing corrupts about half of the bits, not only
those loaded before it. Each SDF case also fails if its edit no longer changes the pruned SDF, which holds the second
case to the partition pin wires that the filter must keep.

We check the pruning itself on the partition, where a full timed run takes minutes rather than hours. ``make
shift-timed-prune-check`` runs partition chain 5 at the fast corner with ``+chain=5`` twice, on the full netlist with
the full SDF and on the netlist and SDF pruned to that chain, and records the time of every edge at ``scan_out[5]``.
Both runs must pass and give the same edges to the picosecond. On run 028's partition the 172 edges agree, with the
full run taking 925 s and the pruned one 1 s (930 s for the target). ``make shift-timed-prune-check-bad`` sets the pruned SDF's
``scan_lockup_5_end`` to 0.5 ns from ``GATE_N`` to ``Q`` (``tests/cases/shift_timed_prune_lockup_slower.sed``), about
0.25 ns slower, and the comparison fails as it must, with every edge moved. The check covers the partition's pruning,
which the top runs share. The top's own pruning is not compared with a full top run.

What the pruned runs leave out:

- Capture. ``D`` is open, so the runs shift only, and the capture at the top is not timed.
- The functional logic's activity during shift and its effect on the supply, which a logic simulation does not model
  anyway. The delays stay those of the full layout, with all loads and the sign-off's extraction.
- The chains are checked one at a time, so a fault that needs two chains shifting together would not show.
- The wires at the top's bus ports (``scan_in``, ``scan_out``) are left out as in the full run.
