Implementation plan
===================

The trajectory persistence engine draws I/Q trajectories into a 256 x 256 image of 8-bit counts and streams the image to the
display controller, decaying each count as it is read. It is built in IHP SG13G2 at 117.5 MHz (8.51 ns) as a top level,
``tpe_top``, with four copies of one hardened partition, ``tpe_partition``. What is seen at the ports and registers is
specified in the interface specification. This note gives the structure, the floorplan, the clocking and the budgets that
the RTL, the constraints and the flow follow.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Memories
   * - top
     - ``tpe_top``
     - 1
     - 14,000 (own)
     - none
   * - partition
     - ``tpe_partition``
     - ``u_part0`` to ``u_part3``
     - 15,000 each
     - four ``RM_IHPSG13_1P_512x64_c2_bm_bist``

The top holds, from west to east along its spine:

- ``tpe_axis_in``, a skid buffer on the sample port.
- ``tpe_mapper``, two 17 x 16 signed multipliers in a four-stage pipeline (difference, two partial products, sum, shift)
  that give exact 32-bit coordinates. Each sample carries its own snapshot of gain and shift.
- ``tpe_segment``, the line generator. Segments inside the window are drawn four pixels a cycle, and the last partial
  cycle of a segment is filled from the next one. A segment with an end outside the window first goes through a sequential
  multiply and divide that finds the first and last step inside the window and the error term there exactly, in 70 to 200
  cycles, so that the visible part is the true line.
- ``tpe_router``, which steers each pixel to its partition and bank and keeps one credit counter per bank. When a filled
  cycle holds two pixels for one bank, the router sends the second one a cycle later, which keeps the order within each bank.
  Cutting the group at the repeated bank in the generator would put a bank compare behind its 34-bit carry compare, and the
  deferral costs 0.25% of the rate in the front end's own bench (3.984 against 3.994 increments a cycle).
- ``tpe_ahb_regs`` on ``hclk``, ``tpe_tap`` on ``tck``, the crossings into the core domain, and ``tpe_bist_ctrl``.
- ``tpe_readout``, which turns a line request into eight word reads per partition and transposes the answers into 32
  output words.
- ``tpe_clock_reset``, with the clock muxes and the core reset synchronizer.

Each partition holds four banks (``tpe_bank``). A bank is a hit queue (``tpe_hit_queue``), a read-increment-write pipeline
with forwarding (``tpe_rmw_pipe``) and the SRAM wrapper (``tpe_sram``). One BIST engine (``tpe_mbist``) serves the four
SRAMs through their own BIST ports, and ``tpe_part_readout`` returns the word of the requested line. The bank pipeline is
described cycle by cycle in the bank pipeline note.

Size
~~~~

The exact clipping of segments with far end points keeps the segment datapath 33 to 35 bits wide. At RTL freeze Yosys
gives the top 35,497 cells with scan (453,237 um2), and 31,553 are placed, against the 14,000 of the first estimate. The
top's spine is therefore about 333 um high instead of 200 (see the outline at RTL freeze below and the records in
``runs/``). The partition synthesizes to about 12,600 cells at a queue depth of 8.

Every special cell sits behind a wrapper: ``tpe_sram``, ``tpe_clock_gate`` (sg13g2_slgcp_1), ``tpe_clock_mux``,
``tpe_sync`` (two-stage synchronizer) and ``tpe_lockup`` (sg13g2_dllrq_1).

Rates
-----

Each pixel costs its bank a read and a write, so a bank serves at most half a hit a cycle. Four pixels a cycle spread over
sixteen banks load each bank with a quarter hit a cycle, which leaves room for the readout and for uneven spreading. Two
things keep the spreading even.

- The bank is b = y[1:0], so the up to four pixels of one cycle always go to four different banks.
- The partition is p = x[1:0] ^ h(y[7:2]). With h = y[3:2] alone, a line of slope 4 keeps one partition and draws at
  2 pixels a cycle. The first plan's h = y[3:2] ^ y[5:4] ^ y[7:6] still let the steep mirror of slope 4/5 fall to 3.28 in
  the cycle model. The chosen h = y[3:2] ^ {y[4], y[5]} ^ y[7:6] draws every line that crosses the whole window at 4.00 in
  the model's sweep over every slope and phase, for the same gates (see the model note).

Horizontal runs merge up to eight hits into one queue entry, and each hit holds one credit until it is merged or its entry
leaves the queue, so merged hits cannot starve the router of credits.

The readout reads each line's eight words from one bank in every partition, one word every four cycles, and writes each
word back decayed. That uses half of those four banks' SRAM cycles and leaves the rest to hits. Because readout has priority
at the SRAM port, its timing is fixed and a frame of 256 lines streams in 8,192 cycles while drawing goes on.

Hit-queue depth
~~~~~~~~~~~~~~~

The depth D was to be set, within 4 to 16, to come nearest 15,000 placed cells per partition. The partition's own logic
changes little with D, so every depth lands above 15,000 placed cells once scan, tie cells and repair buffers are in, and
the nearest depth would be 4. The cycle model gives 3.62 increments a cycle at D = 4 with one spine stage (3.89 with none),
which misses or barely meets the goal of 3.8, against 3.99 at D = 8. We set D = 8, the default of ``HIT_QUEUE_DEPTH``.

.. list-table::
   :header-rows: 1

   * - D
     - Synthesized cells (Yosys, SRAMs as black boxes)
     - Placed cells
     - Model rate, no readout / full-rate readout
   * - 4
     - 12,000
     - not placed
     - 3.62 / 3.32
   * - 8
     - 12,625
     - 19,785 (run 001)
     - 3.99 / 3.97
   * - 16
     - 13,718
     - not placed
     - 3.99 / 3.99

The synthesized counts come from a Yosys run with the typical library and the model rates from the cycle model with one
spine stage (see the model note); both are model figures, not layout figures.

Readout latency
~~~~~~~~~~~~~~~

Counted in ``core_clk`` edges from the request handshake (edge 0):

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - request taken into the top's input register
   * - 1
     - read request register at the top's readout unit
   * - 2
     - partition boundary register (one spine crossing, about 1.9 mm with repeaters)
   * - 3
     - SRAM clock edge that takes the address
   * - 4
     - read register at the SRAM's DOUT pins
   * - 5
     - decay register (pre-decay word for the output, decayed word for the write-back)
   * - 6
     - partition east register
   * - 7
     - gather register at the top (one spine crossing)
   * - 8
     - ``m_axis_tvalid``

The limit is 10 cycles, so two cycles are in hand. Both spine crossings are single-cycle, and no stage may be added to
them.

Timing budgets
--------------

The period is 8.51 ns. Setup checks carry 0.26 ns of uncertainty and 5% derates on cells and nets; hold checks carry
0.05 ns.

SRAM read
~~~~~~~~~

Clock to DOUT is 6.42 to 6.56 ns at the slow corner over the load range of the Liberty view, 6.89 ns with the 5% late
derate. With 0.26 ns of uncertainty and about 0.25 ns of setup for a scan flip-flop, the read register has
8.51 - 6.89 - 0.26 - 0.25 = 1.11 ns for the wire from the pin and for clock skew. The read register therefore sits at the
DOUT pins with no logic in front of it.

The SRAM clock pins are tapped ahead of the bank registers. Each 0.1 ns of this useful skew adds 0.1 ns to the read path
and to the hold margin of the address and data inputs, whose hold times at the slow corner are 0.85 ns (address) and
1.05 ns (data), and costs the same on their setup, which has several nanoseconds to spare. The target is 0.3 to 0.5 ns.

Forwarding path
~~~~~~~~~~~~~~~

The modify stage compares the 9-bit word address with the words in flight, adds one to each lane in the mask with
saturation at 255, and selects the write data among the SRAM word, the forwarded word and the decayed word. Estimated at the
slow corner: clock to output 0.5 ns, compare 0.7 ns, saturating add 1.3 ns, select 0.5 ns, setup 0.25 ns, so about 3.3 ns,
3.5 ns with derates, from register to register in one cycle.

Partition boundary
~~~~~~~~~~~~~~~~~~

Every data and control port of the partition is registered on the partition side, and the top drives every partition
input from a register. A path across the boundary is therefore one register, the wire, and one register. The split of each
such path between the two levels is given in the timing constraints note.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Modes
   * - ``core_clk``
     - ``core_clk``
     - 8.51 ns
     - func, bist
   * - ``hclk``
     - ``hclk``
     - 20 ns
     - func, bist
   * - ``tck``
     - ``tck``
     - 40 ns
     - all
   * - ``scan_clk_top``
     - ``scan_clk_top``
     - 40 ns, rise at 0
     - shift, capture
   * - ``scan_clk_part0`` to ``scan_clk_part3``
     - ``scan_clk_part0`` to ``scan_clk_part3``
     - 40 ns, rise at 8, 16, 24, 32 in shift, at 0 in capture
     - shift, capture

``core_clk``, ``hclk`` and ``tck`` are asynchronous to each other. In test mode the top's core and AHB registers run on
``scan_clk_top`` and partition k on ``scan_clk_partk``, through one ``tpe_clock_mux`` each. The muxes sit together in the
middle of the spine. At the partition level the SDC names the clock on ``clk`` ``core_clk`` in func and bist and ``scan_clk``
in shift and capture.

Insertion budgets: the partition's tree from ``clk`` to its registers is at most about 1.7 ns at the slow corner. The top's
tree into each partition's ``clk`` is shortened by that partition's own insertion delay from its timing view, so the
partition's registers and the top's registers see the clock at about the same time. Port registers sit within 300 ps of
their clock's mean arrival, which the port budgets count from. In test mode the top's AHB tree is balanced to its core tree
within 0.5 ns, so the top domain launches as one.

Modes
~~~~~

* ``func``: ``test_mode`` = 0, ``scan_en`` = 0.
* ``shift``: ``test_mode`` = 1, ``scan_en`` = 1, scan clocks staggered by 8 ns. No two domains launch within 6 ns even with
  2 ns of spread in clock arrival.
* ``capture``: ``test_mode`` = 1, ``scan_en`` = 0, scan clocks rise at 0. The tester pulses exactly one scan clock in each
  capture period. Timing the paths between domains as aligned is then conservative, and they stay timed.
* ``bist``: as func, with the SRAMs' BIST enable held at 1.

One tester period with no scan clock pulse separates the last shift from capture and capture from the next shift, and
``scan_en`` changes only in such a period. It is timed to every scan-enable pin within one 40 ns period.

Resets
~~~~~~

``rst_n`` is asserted asynchronously and released through a synchronizer at the top and another in each partition, both
bypassed by ``test_mode``. ``hresetn`` drives the AHB registers directly and is timed for recovery and removal against
``hclk``, because a release synchronizer would swallow the first transfer after reset. ``trst_n`` resets the TAP directly.
The interface specification gives each reset's minimum length and what a reset of one domain alone does.

After every core reset each partition clears its four SRAMs through their BIST ports before it grants credits. An
asynchronous reset can land inside an SRAM access and disturb the word being written, and the SRAMs power up with random
contents, so the clear, not the state before the reset, defines the image.

Scan
----

The flip-flops are the library's mux-D scan cells (sg13g2_sdfrbpq_1 family). Eight chains run from ``scan_in[i]`` through
the top's segment i, a lockup latch, segment i of partition 0, a lockup latch, and on through partitions 1, 2 and 3 to
``scan_out[i]``. Every crossing goes to the domain that shifts 8 ns later, and the lockup latch, open while its own domain's
clock is low, holds the old bit. Each level splits its flip-flops into eight placement-ordered segments that differ by at
most one flip-flop, so the chains agree within a few flip-flops. A top segment that passes between the AHB and core trees
carries a lockup latch there. No chain ends on a synchronizer's first stage.

Floorplan
---------

Partition
~~~~~~~~~

The four macros are 784.48 x 191.34 um each, 600,410 um2 together. Two strips of two macros, 40 um apart, run along the
north and south edges, which fixes the width at about 1,630 um. Utilization, cells and macros over the core, is 52%, so
the core height is::

    H = (600,410 um2 + cell area) / (0.52 * 1,630 um)

A cell area of 250,000 um2 gives 1,004 um (aspect 1.62:1), and 300,000 um2 gives 1,063 um (1.53:1). The height is
fixed from the cell area measured at RTL freeze.

- North pair R0, pins facing south (banks 0 and 1). South pair MX, pins facing north (banks 2 and 3).
- Each bank's datapath sits in a row along its SRAM's pin edge, with the read register under the DOUT pins. The middle band
  holds the hit inputs and queues in the west, BIST and control in the middle, and the readout collection and east output
  registers in the east.
- Hit and readout pins sit on the west and east edges in the band just inside the south SRAM strip. Clock, reset, test,
  scan, BIST and configuration pins sit on the south edge in the 40 um gap between the south SRAMs. All of them face the
  spine both when the partition sits north and when it is mirrored for the south row, and none of them uses the 40 um column
  channel at the top.
- Signals route on Metal1 to Metal5. The grid has Metal1 rails, Metal5 straps over the SRAMs down to their Metal4 supply
  pins, and TopMetal1 straps across the whole partition, which are its supply pins.

Top
~~~

The top is about 3,380 x 2,460 um. ``u_part0`` sits north-west (R0), ``u_part1`` south-west (MX), ``u_part2`` south-east
(MX) and ``u_part3`` north-east (R0). The west and east partitions are 40 um apart, a plain channel. A horizontal spine of
about 200 um between the rows holds all top logic: the front end at the west end beside the sample pins, control, AHB, TAP
and BIST in the middle, and the readout and transposer at the east end beside the pixel pins. Hits to the east partitions
and readout from the west partitions travel about 1.6 mm along the spine.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit db65137. Its logic last changed at 5d8a1ef, and db65137 changed only the simulation checks
of the SRAM wrapper, hit queue and bank pipe, which synthesis does not read. We measured both levels on the layouts built from it
(the partition's RTL has not changed since its routed run 011, re-signed off at 890faf0, and the top was placed at
890faf0). Utilization counts standard cells and macros over the core, without fill.

.. list-table::
   :header-rows: 1

   * - Level
     - Core (um)
     - Cells
     - Cell area (um2)
     - Macro area (um2)
     - Utilization
   * - ``tpe_partition``, routed
     - 1,608.96 x 1,069.74
     - 21,579
     - 353,255
     - 600,410 (four SRAMs)
     - 55.4%
   * - ``tpe_top``, placed
     - 3,358.56 x 2,623.32
     - 31,553
     - 467,257
     - 7,069,468 (four partitions)
     - 85.5%

At 52% the partition needs 953,665 / 0.52 = 1,833,971 um2 of core. Run 022, on the earlier outline, routed 957,300 um2
of cells and SRAMs, so we size the core on that figure: 957,300 / 0.52 = 1,840,962 um2. At 1.5:1 that is about
1,662 x 1,108 um. On whole sites (0.48 um) and rows (3.78 um) we fix the core at 3,458 sites by 293 rows:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Core
     - 1,659.84 x 1,107.54 um (1,838,363 um2)
   * - Die, with the core insets of 10.08 and 7.56 um
     - 1,680.00 x 1,122.66 um (1,886,068 um2)
   * - Die aspect
     - 1.496
   * - Routed utilization at 957,300 um2
     - 52.1%
   * - Band of the routed utilization (cells 324,000 to 383,000 um2)
     - 50.5% to 53.5%

Both die sides are whole Metal2 and Metal3 track pitches (3,500 x 0.48 um and 2,673 x 0.42 um), so the partition's pins
stay on the top's tracks in both orientations. The floorplan script takes the core in sites and rows from the flow
settings and reports the synthesized netlist's area against it. It no longer sizes the core from the netlist, which
left the routed partition at 55.6% in run 022 after scan, buffering, the tree, hold repair and diodes had added 15% to
the placed cells.

The core is 90.88 um wider than the two SRAMs, and all of it goes into the gap between the SRAMs of each strip, with
each strip flush with the west and east core edges:

- With 20 um halos the old 40 um gap held no rows at all. The 31 south pins (clock, reset, test, scan, BIST and
  configuration) therefore ran 191 um up an empty channel before they met a cell, and their port registers, buffers
  and diodes sat north of the strip. The wider gap holds 50.88 um of rows beside the pins, and it carries about 189
  Metal2 tracks instead of 83 for those nets, the clock trunk and the TopMetal1 vias.
- The clock enters in the south gap, so the root of the tree now sits among cells, in the middle of the width.
- The hit and readout pins on the west and east edges lie in the band north of the south strip, where rows already
  reach the core edge. A margin beside the SRAMs would not bring those pins closer to anything, and it would add an
  empty strip on the column channel's side of every partition at the top.
- In the north strip the wider gap joins the datapath rows of banks 0 and 1, which both read the middle band's queues.

The top follows from it: two partitions, the 40 um channel and two 40.32 um margins give 3,480.64 um of width, and
two partitions, the spine (sized from the top's cells at 45%, at least 200 um) and two 69.72 um margins give the
height, about 2,385 um plus the spine. With a spine of about 340 um the top is about 3,481 x 2,725 um, or 9.49 mm2,
under the specification's 9.8 mm2. Run 023 is the first build of both levels on this outline.

Power
-----

Supply enters at five taps per rail on TopMetal2 along the north edge and five along the south edge. TopMetal2 straps run
east-west over the whole top and meet each partition's TopMetal1 straps at every crossing. North-south current flows only
through the partitions' TopMetal1 pin shapes and the top's own TopMetal1 over the spine, the margins and the column channel,
so the top has TopMetal1 straps at the partitions' pitch and offset. Without them the spine's Metal1 rails would be fed only
at the margins and the channel, 1.6 mm apart, and drop about 20 mV.

The requirement is at most 2% static drop at 1.25 times each workload's power, which is 1.6% at the workload's power. It is
shared as 1.0% for the top (taps to partition pins and top cells) and 0.6% inside the partition (its pins to its cells).
At 1.2 V that is 12 mV and 7.2 mV. The two workloads are full-rate readout during random drawing (func) and random
patterns shifting through all chains with staggered clocks (shift), both at both levels.

Each workload is a whole sign-off run at each level: the func workload over the window of full-rate readout during
drawing that the bench's ``workload`` run prints, and the shift workload (runs ``tpe_partition-shift`` and
``tpe_top-shift``) over the window of random patterns through all eight chains that the ``shift`` run prints. The top
counts each partition at the power of the partition's run of the same workload. In runs 018 and 020 the func workload gives
33.66 mW and 0.061% of static drop in a partition and 167.0 mW and 0.214% at the top; the shift workload gives 11.97 mW
and 0.018% in a partition and 63.9 mW and 0.087% at the top, all within the 0.6% and 1.0% shares.
