Integration notes
=================

The trajectory persistence engine is delivered to the chip as one hard macro, ``tpe_top``. It holds four copies of the
hardened partition ``tpe_partition`` (``u_part0`` to ``u_part3``) and the spine of top logic between their rows, and it
runs at 117.5 MHz (8.51 ns) in IHP SG13G2. The chip sees only the top's pins, its supply taps and its views. The
partition's outline and pins are given here too, because they set the top's floorplan and its timing views.

Measured figures in this note come from run 031, on the partition of run 030 (built at 3366db0) and the top built
at 3666bb6 with its ECO and final stages at 6bd457f, after the status copy change. Both levels gave SIGNOFF PASS for
both workloads, and every own check of ``make signoff`` passed. The last release is release 1.1 (commit 648eacd, run
029), whose top differs in the BIST crossings and the status copy only. A figure of an earlier run says so. The top's
floorplan is the same in all these runs except the spine, which follows the top's cells (one row taller in run 030).

Outline
-------

The partition's flow configuration fixes its core at 3,458 sites by 293 rows, and the top's outline follows from the
partition's.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Die area
     - Core inset (um)
     - Run
   * - ``tpe_partition``
     - 1,680.00 x 1,122.66
     - 1,659.84 x 1,107.54
     - 1.886 mm2 (goal 1.83 to 1.95), aspect 1.50
     - 10.08 east and west, 7.56 north and south
     - 025
   * - ``tpe_top``
     - 3,480.64 x 2,709.84
     - 3,460.32 x 2,691.36
     - 9.432 mm2 (limit 9.8)
     - 10.08 east and west, 7.56 north and south
     - 031

The partition has two SRAM strips of two 784.48 x 191.34 um macros each, along its north edge (R0, pins facing south)
and its south edge (MX, pins facing north). Each strip sits flush with the west and east core edges, so the gap between
the two SRAMs of a strip is 90.88 um. Cells and SRAMs fill 52.2% of the core in run 026.

The top places ``u_part0`` north-west (R0), ``u_part1`` south-west (MX), ``u_part2`` south-east (MX) and ``u_part3``
north-east (R0), so the south edges of all four partitions face the spine. The columns are 40 um apart, with margins of
40.32 um east and west and 69.72 um north and south. The spine between the rows holds all top cells and is 325.08 um
high in run 024. Its height follows from the top's cell area at 45% utilization (flow configuration of the top). The
derivation of both outlines is in the Implementation plan, section Outline at RTL freeze.

Pin order
---------

The pin order of each level is in ``flow/pins/tpe_top.pins`` and ``flow/pins/tpe_partition.pins``, one line per pin
with its edge, bottom to top on west and east and left to right on south and north. ``flow/pins/make_pins.tcl`` writes
both files, and the flow's ``pins.tcl`` places the pins from them at a pitch of two routing tracks.

Top pins
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer and pitch
     - Pins, bottom to top
     - Count
   * - west
     - Metal3, 0.84 um, centred on the spine
     - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``scan_clk_top``, ``scan_clk_part0`` to ``scan_clk_part3``,
       ``scan_in[7:0]``, ``scan_en``, ``test_mode``, ``core_clk``, ``rst_n``, ``hclk``, ``hresetn``, ``hsel``,
       ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``, ``hreadyout``,
       ``hresp``, ``hrdata[31:0]``, ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tdata[31:0]``, ``s_axis_tlast``
     - 145
   * - east
     - Metal3, 0.84 um, centred on the spine
     - ``line_req_valid``, ``line_req_ready``, ``line_req_y[7:0]``, ``m_axis_tvalid``, ``m_axis_tready``,
       ``m_axis_tdata[63:0]``, ``m_axis_tlast``, ``scan_out[7:0]``
     - 85
   * - north, south
     - none
     - no signal pins, the supply taps lie on TopMetal2 straps near these edges (see `Supply`_)
     -

Buses run from bit 0 upwards. Samples enter on the west edge beside the upstream DSP, and line requests and pixels use the
east edge towards the display controller. In run 024 the west pins span 120.96 um and the east pins 70.56 um of the
spine's height.

Partition pins
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer and pitch
     - Pins
     - Count
   * - west
     - Metal3, 0.84 um, from just north of the south SRAM strip and its 10 um halo
     - hits and credits, grouped by bank: ``hit_valid[b]``, ``hit_word[9b+8:9b]``, ``hit_lane[3b+2:3b]``,
       ``hit_credit[2b+1:2b]``
     - 60
   * - east
     - Metal3, 0.84 um, from the same height
     - ``rd_req_valid``, ``rd_req_line[7:0]``, ``rd_req_word[2:0]``, ``rd_rsp_valid``, ``rd_rsp_data[63:0]``
     - 77
   * - south
     - Metal2, 0.96 um, centred on the die in the gap between the south SRAMs
     - ``scan_in[7:0]``, ``scan_en``, ``test_mode``, ``rst_n``, ``cfg_decay[3:0]``, ``clk``, ``bist_start``,
       ``bist_abort``, ``bist_done``, ``bist_fail[3:0]``, ``scan_out[7:0]``
     - 31

In run 026 the side pins start 209.16 um above the partition's south edge, just north of the south strip and its
halo, and the south pins lie between 825.60 and 854.40 um from the partition's west edge, around the centre of the die.
The top places the partitions so that their side pins lie on the top's Metal3 tracks.

Supply
------

The top has one supply, VDD and VSS, and no other power domain. It enters only at the taps.

* TopMetal2 straps, 10 um wide at a pitch of 100 um, run east-west across the whole top, VDD and VSS alternating.
* Each rail has five taps on its northmost and five on its southmost TopMetal2 strap, spread evenly along the strap
  (tap i at (i + 0.5) / 5 of the strap's length). A tap is a 10 x 10 um pin shape on TopMetal2.
* Under TopMetal2 the top has TopMetal1 straps north-south that continue the partitions' TopMetal1 supply pins over
  the spine, the margins and the channel, and Metal1 rails in the spine.
* The straps run to the die edge, but their ends are not pins. The supply enters the analysis only at the taps.

.. list-table::
   :header-rows: 1

   * - Rail
     - South strap, y (um)
     - North strap, y (um)
     - Tap centres, x (um)
   * - VDD
     - 32.56
     - 2,632.56
     - 348.06, 1,044.19, 1,740.32, 2,436.44, 3,132.57
   * - VSS
     - 82.56
     - 2,682.56
     - as VDD

The coordinates are those of run 024. The tops of runs 025 and 026 have the same floorplan.

The chip's grid must join all ten taps of each rail on TopMetal2. The sign-off's IR check feeds each rail with an ideal
supply at its ten taps, so the drop in the chip's grid up to the taps comes on top of the figures in `Power`_. A chip
that joins fewer taps, or joins only the strap ends at the west and east edges, has not been analysed.

Current density
~~~~~~~~~~~~~~~

``make grid-current`` holds every segment and via array of the supply grid against the DC current density limits
(``DCCURRENTDENSITY``) of the kit's technology LEF. It reads the currents of each sign-off run's static grid solution
and scales them to the corner with the most power and by the 1.25 of the IR limit. The corner factor is the power at
the fast corner over the typical power, both on the run's own activity (1.246 for func and 1.281 for shift at the
partition). A wire's width is the narrowest width of its shape along the segment. A via array is limited by its cut
area times the LEF's limit in mA/um2, which is stricter than a count of cuts. In run 031 every layer of both levels is
within its limit for both workloads. The worst segment of each kind:

.. list-table::
   :header-rows: 1

   * - Level, workload
     - Layer
     - Share of the limit
     - Where
   * - ``tpe_top``, func
     - Via1 to Via4 stack (14 cuts)
     - 81.4%
     - VDD, from a Metal1 rail up to a TopMetal1 strap, (1955.53, 1364.58)
   * - ``tpe_top``, func
     - Metal1 rail
     - 37.0%
     - VSS, (696.8, 1391.0)
   * - ``tpe_top``, func
     - TopMetal2 strap at a tap
     - 12.1%
     - VDD, (341.1, 2632.6)
   * - ``tpe_top``, func
     - TopVia2 (15 cuts)
     - 10.2%
     - VDD, under a tap
   * - ``tpe_top``, func
     - TopMetal1
     - 11.5%
     - VSS, (1041.8, 70.5)
   * - ``tpe_partition``, func
     - Via1 to Via4 stack (14 cuts)
     - 60.9%
     - VSS, (1216.45, 226.80)
   * - ``tpe_partition``, func
     - Metal1 rail
     - 29.4%
     - VDD, (1364.0, 313.7)
   * - ``tpe_partition``, shift
     - Via1 to Via4 stack
     - 28.9%
     - VDD, (87.70, 321.30)

Metal2 to Metal5 stay under 4% of their limits. The shift runs stay at 31.0% (top) and 28.9% (partition). The
partition's own run shows no current on its TopMetal1 straps, because the analysis feeds it at those pins. The top's
run carries the partitions' current on them. The figures rest on the static, typical-corner current of the sign-off's
IR analysis, so they are estimates of the average current, and peak and RMS limits are not checked.

Inside the partition the grid is Metal1 rails, Metal5 straps over the SRAMs down to their Metal4 supply pins, and
TopMetal1 straps 6 um wide across the whole partition, which are its supply pins. Their pitch divides the step from the
west to the east column (partition width plus the 40 um channel) into whole pitches, 16 of 107.50 um in runs 024 and
025, so one strap grid at the top meets the pins of all four partitions.

Layers and blockages
--------------------

.. list-table::
   :header-rows: 1

   * - Layer
     - ``tpe_top``
     - ``tpe_partition``
   * - Metal1
     - rails in the spine, cell pins
     - rails, cell pins
   * - Metal2 to Metal5
     - signal routing
     - signal routing, and Metal5 supply straps over the SRAMs
   * - TopMetal1
     - supply straps, north-south
     - supply straps and pins, north-south
   * - TopMetal2
     - supply straps, east-west, and the taps
     - not used

The chip must treat the top's whole outline as blocked from Metal1 to TopMetal2. The top's TopMetal2 straps cover the
whole outline, and the layers below carry the partitions, the top's signal wiring and its TopMetal1 straps. The top's
abstract is described in the Hand-off views note.

Inside the top, the partition's abstract obstructs Metal1 to TopMetal1 over the whole outline and
leaves TopMetal2 free for the top's straps. Each SRAM blocks Metal1 to Metal4 over its area, and a halo of 20 um east
and west and 10 um north and south around it holds no cells. The top has placement rows only in the spine, kept 15 um
clear of the partitions.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Waveform
     - Modes
   * - ``core_clk``
     - chip's core clock
     - 8.51 ns
     - 50% duty cycle
     - func, bist
   * - ``hclk``
     - AHB-Lite fabric
     - 20 ns
     - 50% duty cycle
     - func, bist
   * - ``tck``
     - JTAG, from the tester or the chip
     - 40 ns
     - 50% duty cycle
     - all
   * - ``scan_clk_top``
     - tester
     - 40 ns
     - high from 0 to 20 ns
     - shift, capture
   * - ``scan_clk_part0`` to ``scan_clk_part3``
     - tester
     - 40 ns
     - high for 20 ns, rising at 8, 16, 24 and 32 ns in shift and at 0 ns in capture
     - shift, capture

``core_clk``, ``hclk`` and ``tck`` are asynchronous to each other, and each crossing between them goes through a
synchronizer or a held register with a synchronized request (Timing constraints, section Crossings). The five scan
clocks come from one tester period with fixed offsets and must keep them. In test mode the clock muxes select the scan
clocks, so ``core_clk`` and ``hclk`` reach no register and the constraints hold them at 0. Outside test mode the scan
clocks must be held low, since they reach only the clock muxes and the constraints assume them idle.

The top's core and AHB registers run on ``scan_clk_top`` in test mode and partition k on ``scan_clk_partk``, through
one clock mux each in the middle of the spine. The TAP stays on ``tck`` in every mode and is not scanned. ``tdo``
changes on the falling edge of ``tck``.

The top's insertion delay of ``core_clk`` is 3.53 ns at the slow corner in run 024. Port budgets count from the mean
clock arrival at the registers (see `Port budgets`_), so the chip must balance the registers that face the top to that
insertion, or take the difference out of the chip's share of the path.

In shift no two scan domains launch within 6 ns of each other. The least separation measured at the registers is
6.73 ns, between ``scan_clk_top`` and ``scan_clk_part0`` at the slow corner in run 031, with ideal offsets at the
ports. Any skew that the chip or the tester adds between the five scan clock ports comes off the margin of 0.73 ns.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks running
     - Resets
   * - func
     - 0
     - 0
     - ``core_clk``, ``hclk``, ``tck``
     - free
   * - bist
     - 0
     - 0
     - as func, with a March C- run in progress
     - free
   * - shift
     - 1
     - 1
     - ``tck`` and the five scan clocks, staggered by 8 ns
     - ``rst_n`` and ``hresetn`` held released
   * - capture
     - 1
     - 0, changed only in a dead period
     - ``tck`` and one scan clock in each capture period
     - driven by the tester

``test_mode`` is static within a mode. While it is 1 the clock gates are open, the reset synchronizers are bypassed, and
``A_MEN``, ``A_BIST_EN`` and ``A_BIST_MEN`` of all SRAMs are held low, so scan does not reach the SRAM arrays. Memory
BIST covers them.

Scan test
~~~~~~~~~

Eight chains run from ``scan_in[i]`` through segment i of the top and of ``u_part0`` to ``u_part3``, in that order, to
``scan_out[i]``, with a lockup latch at each crossing between domains. In run 031 the chains hold 1,691 to 1,696
flops each, so a full load takes 1,696 shift periods. The tester's sequence is:

#. With ``rst_n``, ``hresetn`` and ``trst_n`` asserted, set ``test_mode`` to 1. Every reset is held asserted while
   ``test_mode`` changes. Then release the resets, with ``tms`` high through the release of ``trst_n``.
#. Shift with ``scan_en`` at 1. Each 40 ns period pulses all five scan clocks for 20 ns, ``scan_clk_top`` rising at 0 ns
   and ``scan_clk_part0`` to ``scan_clk_part3`` at 8, 16, 24 and 32 ns. ``scan_in`` is driven against
   ``scan_clk_top``, and ``scan_out`` is strobed against ``scan_clk_part3``, because the chains end in partition 3.
#. Leave one dead period with no scan clock pulse, and change ``scan_en`` to 0 in it.
#. Capture in one period in which exactly one scan clock pulses, rising at 0 ns. The five domains are covered by separate
   patterns, so no register captures a value that another domain launched in the same period.
#. Leave one dead period, change ``scan_en`` to 1 in it, and unload while the next pattern loads.

``scan_en`` reaches every scan-enable pin within one 40 ns period, which the capture mode of the constraints times.
Aligned capture pulses from separate tester pins are not allowed, because 0.3 ns of tester skew between two domains
can break a boundary path that the timing passes (Design review, row R1). The sequence is the one that the shift
simulation drives on both final netlists (Scan and reset checks, section Shift simulation).

Memory BIST
~~~~~~~~~~~

BIST runs in functional mode with ``core_clk`` at 8.51 ns. One engine in each partition runs March C- on its four
SRAMs in parallel, so all sixteen SRAMs are tested together.

* Start from AHB by writing 1 to bit 0 of ``BIST_CTRL`` (0x01C), or from the TAP with the instruction ``BIST`` (0b0010)
  and bit 0 set in the 18-bit data register at Update-DR. Bit 1 aborts in both cases. The command is taken at the edge
  that ends the data phase or enters Update-DR, so ``hclk`` or ``tck`` may stop right after it.
* The top lowers ``s_axis_tready`` and ``line_req_ready``, drains the sample path and finishes the line in progress
  and a request waiting behind it before the engines start. A run takes about 5,130 ``core_clk`` cycles once the banks
  are quiet (Bank pipeline, section BIST quiesce).
* Read ``BIST_STATUS`` (0x020: busy, done, fail, and one fail bit per SRAM in bits 31:16), or the TAP's data register,
  which captures {fail[15:0], done, busy}, until done is 1, and take the fail bits from that same read.
* A run, and an aborted run, leave all counts at zero. An abort after a finished run is ignored and keeps its result.
* The run uses solid data backgrounds and compares whole words. It finds stuck-at, transition and address decoder
  faults and coupling between different words, but not coupling between bits of one word or data retention faults
  (Interface specification, section Memory BIST). A fail bit names the SRAM, not the word.

Faults injected into the SRAM models of the final netlists (cell stuck-at 0 and 1, transitions, a stuck ``A_DOUT`` bit,
address faults, one in each of the sixteen SRAMs) set exactly the failing SRAM's bit in ``BIST_STATUS`` and in the TAP's
register in run 031 (``make bist-faults-netlist``).

The registers and the TAP are specified in the Interface specification, sections AHB-Lite registers, JTAG test access
port and Memory BIST.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Assertion and release
     - Minimum length
   * - ``rst_n``
     - core, top and partitions
     - asynchronous assertion, release through a two-stage synchronizer at the top and in each partition
     - 4 ``core_clk`` periods and 3 ``hclk`` periods, both clocks running
   * - ``hresetn``
     - AHB registers
     - asynchronous assertion, release in step with ``hclk``, timed for recovery and removal with the AHB budget
     - 2 ``hclk`` periods
   * - ``trst_n``
     - TAP
     - asynchronous, with ``tms`` high through the release, timed against ``tck``
     - 1 ``tck`` period

No order between the three resets is required in functional operation, and each can be asserted alone. After
``rst_n`` is released the partitions clear their SRAMs, and ``s_axis_tready`` and ``line_req_ready`` rise at most 560
``core_clk`` cycles after the release of ``rst_n``, or 20 ``core_clk`` cycles after the release of ``hresetn`` when that
comes later. A BIST command that reaches the core domain during the reset or the clear runs before they rise. No port
accepts a transfer while the logic behind it is in reset. All resets are held asserted while ``test_mode`` changes. In
shift the tester holds ``rst_n`` and ``hresetn`` released, and in capture they are tester inputs with the tester's
budget. What a reset of one domain alone does to the others is given in the Interface specification, section
Resets.

Port budgets
------------

The top was closed against these budgets in all four modes at the slow and fast corners. Each budget counts from the mean
clock arrival at the top's registers on that clock. An input budget is the part of the period that the chip may use from
that edge to the input's arrival at the pin. An output budget is the part that the chip needs from the pin to its own
register, so the top delivers the output by the period minus the budget. All minimum delays are 0, so the chip must not
change an input before the clock edge reaches the top's registers. The constraints drive each input, clocks included,
from an sg13g2_buf_4.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Modes
     - Budget, in and out
     - Load
   * - samples
     - ``s_axis_*``
     - ``core_clk``
     - func, bist
     - 3.4 ns of 8.51
     - 10 fF
   * - line requests and pixels
     - ``line_req_*``, ``m_axis_*``
     - ``core_clk``
     - func, bist
     - 4.3 ns of 8.51
     - 20 fF
   * - AHB-Lite
     - ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``, ``hreadyout``,
       ``hresp``, ``hrdata``
     - ``hclk``
     - func, bist
     - 9.0 ns of 20
     - 10 fF
   * - JTAG
     - ``tms``, ``tdi``, ``trst_n``, ``tdo``
     - ``tck``
     - all
     - 10.0 ns of 40
     - 10 fF
   * - scan
     - ``scan_in``, ``scan_out``
     - the clock of the registers that the chain meets
     - func, bist
     - a quarter period (2.13 ns against ``core_clk``, 5.0 ns against ``hclk``)
     - 10 fF
   * - tester
     - every data and AHB port and ``scan_in``, and in capture ``scan_en``, ``rst_n`` and ``hresetn``
     - ``scan_clk_top``
     - shift, capture
     - 10.0 ns of 40
     - as above
   * - tester
     - ``scan_out``
     - ``scan_clk_part3``
     - shift, capture
     - 10.0 ns of 40
     - 10 fF

``rst_n`` has no budget in func and bist. It is bounded to 8.51 ns from the pin to the synchronizers, with its hold
check cut. ``test_mode`` is static. The reasons for each exception are in the Timing constraints note, which also gives
the partitions' budgets inside the top.

In run 031 the top met setup with +0.483 ns and hold with +0.030 ns against these budgets, and flat timing across both
levels met setup with +0.478 ns at the slow corner and hold with +0.035 ns at the fast corner.

Power
-----

.. list-table::
   :header-rows: 1

   * - Workload
     - Level
     - Power
     - Static IR drop
     - Share of the limit
     - Run
   * - func
     - ``tpe_partition``
     - 34.09 mW
     - 0.050%
     - 0.6%
     - 025
   * - func
     - ``tpe_top``, partitions included
     - 170.1 mW
     - 0.205%
     - 1.0%
     - 031
   * - shift
     - ``tpe_partition``
     - 12.11 mW
     - 0.024%
     - 0.6%
     - 025
   * - shift
     - ``tpe_top``, partitions included
     - 64.9 mW
     - 0.091%
     - 1.0%
     - 031

The func workload is full-rate readout during random drawing, counted over the window that the bench's ``workload`` run
prints. The shift workload is random patterns through all eight chains with the staggered scan clocks, with the core
clock of that run at 40 ns. The top counts each partition at the power of the partition's own run of the same workload,
which is 136.3 mW of the top's 170.1 mW in func in run 031.

These figures are estimates for the chip's supply planning. They are taken at the typical corner (1.20 V, 25 C) from
a gate-level run without cell delays, so glitch power is left out. At 1.2 V the func workload draws about 142 mA per rail.
The requirement allows 2% of static drop at 1.25 times each workload's power, which is 1.6% at the power above, shared
as 1.0% for the top and 0.6% inside a partition (Implementation plan, section Power).

Hand-off views
--------------

``make views`` writes the views of each level to ``build/views/tpe_top/`` and ``build/views/tpe_partition/``. The chip
needs only those of the top. How they are made and checked is in the Hand-off views note.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the final layout, with the partitions' layout inside the top's
   * - LEF
     - the abstract with its pins, obstructions and antenna data on each signal pin
   * - Liberty
     - a setup view (``LEVEL_CORNER.lib``, read with ``read_liberty -max``) and a hold view
       (``LEVEL_CORNER_min.lib``, read with ``read_liberty -min``) for each corner, slow (1.08 V, 125 C), typ
       (1.20 V, 25 C) and fast (1.32 V, -40 C)
   * - netlist
     - the Verilog netlist for simulation and timing
   * - LVS netlist
     - the netlist with every physical cell that contains a device, the antenna diodes among them, and the partitions
       as their own subcircuits
   * - SPEF
     - extracted parasitics for each corner
   * - SDC
     - one file for each mode: func, bist, shift and capture
   * - manifest
     - the list of the views in the folder

A chip that times hold must read each corner's hold view together with its setup view. The setup view gives every
clock-to-output arc the delay of its latest path, and on run 024's top the earliest ``hrdata`` paths are up to 2.83 ns
shorter at the slow corner (Hand-off views, section Results). The SRAMs at the fast corner use the kit's -55 C view,
the only fast view that the kit has for the macro.

Which netlist LVS compared
~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's LVS extracts each level's GDS with Magic and compares each pin of each instance with the level's final
database (``6_final.odb``). That connectivity holds the antenna diodes (``sg13g2_antennanp``) and leaves out the fill
cells. The flow's ``6_final.v`` leaves the diodes out, so it is the netlist for simulation and timing and not the one
that LVS saw. At the top, each partition is a black box whose pins are compared, and its inside is compared in the
partition's own run on the same GDS. The SRAMs are the kit's black boxes at both levels. A chip-level LVS must therefore
use the LVS netlist of the views.

What is not signed off
----------------------

* DRC ran the kit's KLayout main and extra rules, 862 rules, on the final GDS of both levels in the plain sign-off runs
  of run 031, with no marker. The ``--release`` runs of run 029 judged the 590 main rules, since the sign-off leaves the
  extra rules out of a release of over 10,000 cells whatever the configuration says. The kit's density rules were not run. The SRAMs are the
  kit's black boxes and are not checked inside.
* ``make views`` exits 0 on run 031's build (665 and 767 boundary arcs, no fault). The results in the Hand-off views
  note are those of run 024.
* No check has yet seen the chip's wires at the top's pins. A chip-level antenna check needs the antenna data of the
  top's LEF for that.
* Power and IR are static and at the typical corner only. Dynamic drop is not analysed. The grid's current density
  is checked against the LEF's DC limits only, at the static current scaled to the fast corner.
* The shift chains are simulated with the SDF of the sign-off's extraction at the fast and slow corners, the
  partition whole and the top one chain at a time on its scan path (Scan and reset checks, section Timed shift
  simulation). Capture is timed in simulation at the partition only. At the top it rests on the static timing of the
  capture mode. The reset simulations and the top's untimed shift simulation run without cell delays.
