Interface specification
=======================

The trajectory persistence engine turns a stream of I/Q samples into a 256 x 256 image of 8-bit counts. Each sample is
mapped to a point, a line is drawn from the previous point, and each pixel on the line increments its count. The display
controller reads the image back one line at a time, and every count that is read is decayed and written back.

This document gives everything that is visible at the ports and registers of ``tpe_top`` and of the hardened partition
``tpe_partition``. It is the reference for the testbench and the Python model. The structure behind it, the floorplan and
the budgets are in the plan.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Used by
   * - ``core_clk``
     - 8.51 ns
     - everything but the AHB registers and the TAP, in functional and BIST modes
   * - ``hclk``
     - 20 ns
     - AHB-Lite registers
   * - ``tck``
     - 40 ns
     - TAP, in every mode
   * - ``scan_clk_top``
     - 40 ns
     - top core and AHB registers while ``test_mode`` is 1
   * - ``scan_clk_part0`` to ``scan_clk_part3``
     - 40 ns
     - partition k while ``test_mode`` is 1

``core_clk``, ``hclk`` and ``tck`` are asynchronous to each other. Inside a partition there is a single clock port ``clk``.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Assertion
     - Release
     - Minimum length
   * - ``rst_n``
     - core (top and partitions)
     - asynchronous
     - through a two-stage synchronizer at the top and in each partition
     - 4 ``core_clk`` periods and 3 ``hclk`` periods, with both clocks running
   * - ``hresetn``
     - AHB registers
     - asynchronous
     - direct, in step with ``hclk`` (timed for recovery and removal)
     - 2 ``hclk`` periods
   * - ``trst_n``
     - TAP
     - asynchronous
     - direct, with ``tms`` held high through the release
     - 1 ``tck`` period

The minimum length of ``rst_n`` covers its own synchronizers and the AHB side's detection of a core reset, which makes the
AHB side send the configuration again (see `Configuration crossing`_). Every reset is held asserted while ``test_mode``
changes. The synchronizers on ``rst_n`` are bypassed while ``test_mode`` is 1.

A reset of one domain alone does the following.

* ``rst_n`` clears the sample path, the readout path, the hit queues, the BIST engines, and busy and done of the BIST
  status. Samples and line requests in flight are lost and ``m_axis_tvalid`` falls. After the release every partition
  writes zero to all 512 words of each of its SRAMs, so the image reads as all zeros after every core reset.
  ``s_axis_tready`` and ``line_req_ready`` stay low until this clear has finished in every partition and the core
  domain holds a configuration snapshot taken after the release. A later write takes effect as in `Configuration
  crossing`_. Without a BIST command the readies rise at most 560 ``core_clk`` cycles after the release of ``rst_n``,
  or 20 ``core_clk`` cycles after the release of ``hresetn`` when that comes later. Outside test mode, with
  ``hresetn`` high from the release on and no BIST command, they rise at the 526th or 527th rising edge of
  ``core_clk``, counting the first edge that samples ``rst_n`` high as edge 1. The synchronizers take two of these
  edges.

  ``rst_n`` ends a BIST run, and a command given shortly before it may be lost. A command that reaches the core domain
  while ``rst_n`` is low or during the clear runs when the clear has finished, and the readies first rise when that run
  ends. In ``BIST_STATUS`` and in the TAP's BIST register, busy and done read 0 from at most 8.51 ns plus two periods of
  the reader's clock after the assertion. The fail bits keep the values of the last run while ``rst_n`` is low, and read
  0 from the 12th rising edge of ``core_clk`` after the release on, counting as above, plus the same synchronizer delay.
  After power-up, and after scan test, the fail bits are unknown until this clear. A read that shows done 1 therefore
  shows the fail bits of its run, also during the assertion, as `Requests on one resource`_ states. The AHB registers
  and the TAP keep their state.
* ``hresetn`` returns every AHB register to its reset value. The core domain takes the reset values as a new
  configuration snapshot. Drawing, readout and a running BIST go on. Samples accepted around the reset are mapped with the
  old or the new snapshot, and samples accepted more than 64 ``core_clk`` cycles after the release use the reset values.
  A configuration write that has not taken effect when ``hresetn`` is asserted may never take effect. A BIST command is
  never started or aborted by this reset.
* ``trst_n`` puts the TAP in Test-Logic-Reset with IDCODE selected. Nothing else changes, and a BIST command is never
  started or aborted by this reset.

No port accepts a transfer while the logic behind it is in reset: ``s_axis_tready`` and ``line_req_ready`` are low while
``rst_n`` is low and until the clear above has finished. While ``hresetn`` is low, ``hreadyout`` is high, ``hresp`` is
OKAY, ``hrdata`` is zero and a write has no effect. While ``trst_n`` is low, ``tdo`` is low.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Description
   * - ``core_clk``, ``rst_n``
     - in
     -
     - core clock, core reset (active low)
   * - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tdata[31:0]``, ``s_axis_tlast``
     - in, out, in, in
     - ``core_clk``
     - samples, AXI4-Stream; ``tdata`` is {Q[15:0], I[15:0]}, two's complement
   * - ``line_req_valid``, ``line_req_ready``, ``line_req_y[7:0]``
     - in, out, in
     - ``core_clk``
     - line requests, valid/ready
   * - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tdata[63:0]``, ``m_axis_tlast``
     - out, in, out, out
     - ``core_clk``
     - pixel words, AXI4-Stream
   * - ``hclk``, ``hresetn``, ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``,
       ``hready``
     - in
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``
     - in
     - ``tck``
     - IEEE 1149.1 test access port
   * - ``tdo``
     - out
     - ``tck``
     - changes on the falling edge of ``tck``
   * - ``test_mode``, ``scan_en``, ``scan_in[7:0]``
     - in
     - scan clocks
     - test controls and chain inputs
   * - ``scan_out[7:0]``
     - out
     - scan clocks
     - chain outputs
   * - ``scan_clk_top``, ``scan_clk_part0`` to ``scan_clk_part3``
     - in
     -
     - shift and capture clocks

All AXI4-Stream and valid/ready ports follow the AXI rules: a transfer happens on a rising edge where valid and ready
are both high, and an output's valid and data do not change while valid is high and ready is low.

Sample path
-----------

Mapping
~~~~~~~

Each accepted sample is mapped with one snapshot of the configuration registers::

    x = ((I - OFFSET_I) * GAIN_I) >>> SHIFT
    y = ((Q - OFFSET_Q) * GAIN_Q) >>> SHIFT

I, Q, the offsets and the gains are 16-bit two's complement. The difference is 17 bits and the product fits in 32 bits
signed, so x and y are exact 32-bit signed integers. ``>>>`` is an arithmetic shift (rounding towards minus infinity).
Nothing is saturated or clipped here.

Drawing rule
~~~~~~~~~~~~

A trajectory is the run of samples from the first sample after a reset or after a sample with ``s_axis_tlast`` high, up to
and including the next sample with ``s_axis_tlast`` high.

* The first sample of a trajectory increments its own point once, even when it also carries ``s_axis_tlast``.
* Every later sample draws the segment from the previous point to its own point. The segment excludes its start point and
  includes its end point. A segment of zero length increments its end point once.
* No segment is drawn from a sample with ``s_axis_tlast`` high to the next sample.

A segment from (x0, y0) to (x1, y1) with dx = x1 - x0, dy = y1 - y0 and N = max(\|dx\|, \|dy\|) covers the pixels for
n = 1 to N (n = 0 alone when N = 0). The major axis is x when \|dx\| >= \|dy\|, else y. With sx, sy the signs of dx and
dy, pixel n of an x-major segment is::

    ( x0 + sx * n ,  y0 + sy * floor((2 * n * |dy| + N) / (2 * N)) )

and of a y-major segment, with the roles of x and y exchanged::

    ( x0 + sx * floor((2 * n * |dx| + N) / (2 * N)) ,  y0 + sy * n )

Pixels with x or y outside 0 to 255 are dropped, so a trajectory that leaves the window is clipped as a line. Each
remaining pixel increments its count by one, saturating at 255. A pixel that a trajectory passes twice is incremented
twice.

Throughput
~~~~~~~~~~

For segments that lie inside the window, up to four pixels are drawn a cycle, and the sustained rate on random segments is
at least 3.8 increments a cycle with ``m_axis`` idle. A segment with an end point outside the window takes extra cycles to
clip, at most 300 cycles plus one cycle for every four pixels between its entry into and its exit from the window.
``s_axis_tready`` is low while the drawing path is full.

Image organization
------------------

The count of pixel (x, y) is held in partition p, bank b, word a, lane j::

    h = y[3:2] ^ {y[4], y[5]} ^ y[7:6]
    p = x[1:0] ^ h
    b = y[1:0]
    a = {y[7:2], x[7:5]}
    j = x[4:2]

Lane j of a word is bits 8j+7 to 8j. Because b follows y alone and p differs for the four values of x[1:0], the four pixels
that a segment draws in one cycle always fall in four different banks.

Readout
-------

A line request (``line_req_valid`` and ``line_req_ready`` high) for row y returns 32 words on ``m_axis``. Word w (0 to
31) holds pixels (8w to 8w+7, y), pixel 8w+i in bits 8i+7 to 8i. ``m_axis_tlast`` is high on word 31.

Each word carries the counts as they were before decay. The decayed counts are written back, each count c becoming::

    c                        if DECAY.K = 0 or c = 0
    c - max(1, c >> DECAY.K) otherwise

With no other request in progress and ``m_axis_tready`` high, ``m_axis_tvalid`` rises 8 cycles after the request's
handshake edge (limit 10) and the 32 words follow on consecutive cycles. A second request can be accepted while a line is
being read, and it waits behind the line in progress. When ``m_axis_tready`` is low, reading stops before the output
buffer would overflow and no word is lost.

``line_req_ready`` is low in the cycle after every handshake edge, so at most one request is taken in two cycles. It
also stays low while one request is waiting behind the line in progress. When every word of earlier requests has been
sent and no BIST run is pending, it is high again in the second cycle after the handshake edge.

The low cycle after each handshake does not lengthen a frame. A line holds ``m_axis`` for 32 cycles, and the next
request is accepted two cycles after the previous one and then waits behind that line, so a request is always ready
when a line ends. Lines presented back to back therefore stream with no gap, and a frame of 256 lines takes
256 x 32 = 8,192 cycles from its first word to its last.

Requests on one resource
------------------------

* Hits and readout on one word. Every increment and every readout acts on the count left by all operations before it
  in the bank's order, so no increment is lost or doubled and each readout applies exactly one decay. A hit may be
  counted in the word that is read out or only after its write-back, whether its sample was accepted before or after the
  request's handshake. The order between them is free. With ``DECAY.K`` = 0 the final image is the same for every order.
* Two hits on one pixel, from one segment or from several, are two increments.
* A request for a line that is still being read out is served after it, and sees the decayed counts.
* Configuration written while samples are in flight: each sample is mapped with one snapshot, old or new. Samples accepted
  more than 64 ``core_clk`` cycles after the write's data phase, with ``hresetn`` high until then, use the new value
  (16 cycles for a write on an idle crossing, see `Configuration crossing`_).
* ``DECAY`` written while a line is in flight. Drawing does not use K, so every segment in progress is counted in full.
  A line being read is decayed with the old or the new K in groups of 32 pixels. The counts of pixels 32m to 32m+31 of
  one line share one value, and once a group has taken the new value, every later group does too. A line whose request
  handshake comes more than 64 ``core_clk`` cycles after the write's data phase, with ``hresetn`` high until then, is
  decayed with the new value throughout. The words on ``m_axis`` carry the counts before decay, so the choice shows in
  the next read of the line.
* BIST started from the AHB registers and from the TAP together: one run. A start during a run is ignored. An abort ends a
  run, and an abort and a start at once give an abort.
* A status register read from AHB or the TAP while BIST starts or ends: the fail bits change only while ``done`` is 0,
  at least 8 ``core_clk`` cycles after ``done`` falls and at least 8 ``core_clk`` cycles before it rises. The fail bits
  and ``fail`` are therefore valid whenever ``done`` reads 1, in ``BIST_STATUS`` and in the TAP's BIST register, also in
  a read during the change. Otherwise each bit, ``busy`` and ``done`` included, reads its old or its new value.
* A BIST command followed by a reset of its own source (``hresetn`` after a write to ``BIST_CTRL``, ``trst_n`` after
  the TAP's Update-DR) or by a stop of its clock. The command is taken at the rising edge of ``hclk`` that ends the
  write's data phase (``BIST_CTRL``), or at the rising edge of ``tck`` that enters Update-DR (TAP), and needs no later
  edge of its source clock. With the core ready and no reset of the source, ``s_axis_tready`` and ``line_req_ready``
  fall at most 6 ``core_clk`` cycles after that edge, or after the 16th period of its clock after an earlier command
  from the same source when that comes later, also when ``hclk`` or ``tck`` stops right after it (for example
  with ``tck`` held at 0 in Run-Test/Idle). A reset of the source leaves the command either executed or lost, never half
  done. It is executed when the reset is asserted 3 periods of its clock or more after that edge, provided that the same
  source gave no other command in the 16 periods of its clock before. A reset that comes sooner may lose it. An executed
  command runs like any other, with busy and then done and fail in ``BIST_STATUS`` and in the TAP's BIST register. A
  lost command changes nothing, so the readies stay high and both status registers keep their values. ``BIST_STATUS``
  reads zero while ``hresetn`` is low, and a read whose address phase is taken at the first rising edge of ``hclk``
  after the release may still return zero.

AHB-Lite registers
------------------

The slave has no wait states and always answers OKAY. A transfer is taken in its address phase when ``hsel``,
``hready`` and ``htrans[1]`` are high. Writes update the byte lanes that ``hsize`` and ``haddr[1:0]`` select
(little-endian). Reads return the whole word, zero for bits and addresses not listed.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5450_0001
     - block identifier
   * - 0x004
     - ``OFFSET_I``
     - RW
     - 0x0000_8000
     - [15:0] offset of I, two's complement
   * - 0x008
     - ``OFFSET_Q``
     - RW
     - 0x0000_8000
     - [15:0] offset of Q
   * - 0x00C
     - ``GAIN_I``
     - RW
     - 0x0000_0001
     - [15:0] gain of I, two's complement
   * - 0x010
     - ``GAIN_Q``
     - RW
     - 0x0000_0001
     - [15:0] gain of Q
   * - 0x014
     - ``SHIFT``
     - RW
     - 0x0000_0008
     - [4:0] right shift of both products
   * - 0x018
     - ``DECAY``
     - RW
     - 0x0000_0000
     - [3:0] K, decay shift (0 is off)
   * - 0x01C
     - ``BIST_CTRL``
     - WO
     - 0
     - [0] write 1 to start, [1] write 1 to abort; reads 0
   * - 0x020
     - ``BIST_STATUS``
     - RO
     - 0, fail bits see `Resets`_
     - [0] busy, [1] done, [2] fail, [31:16] fail of SRAM 4p+b

With the reset values, the full range of I and Q maps onto the 256 x 256 grid. ``done`` is set when a run ends without an
abort and cleared by the next start. ``fail`` is the OR of the per-SRAM bits, which are valid whenever ``done`` reads 1
(see `Requests on one resource`_).

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

The registers live in the ``hclk`` domain. The core domain holds a copy of all of them, taken together as one snapshot
over a request and acknowledge handshake. The core domain asks for a snapshot after its own reset, and the AHB side offers
one after each write to a configuration register and after its own reset. No snapshot is offered at any other time.

An offer carries the registers as they are when it starts. A write that comes while an offer is in progress is offered
as soon as that offer has ended, so the last write reaches the core domain unless ``hresetn`` is asserted before it has
taken effect (see `Resets`_). The crossing is idle when no configuration write, ``hresetn`` release or ``rst_n`` release
came in the 48 ``core_clk`` cycles before. A write on an idle crossing is offered at once and is in effect for every
sample accepted more than 16 ``core_clk`` cycles after its data phase. Any other write is in effect after 64 cycles (see
`Requests on one resource`_).

JTAG test access port
---------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR loads 0b0001.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE (after reset)
     - 0b0001
     - 32 bits, 0x1054_0001
   * - BIST
     - 0b0010
     - 18 bits, below
   * - BYPASS
     - 0b1111, and every other code
     - 1 bit, captures 0

The BIST data register captures {fail[15:0], done, busy} in Capture-DR, busy in bit 0. At the rising edge of ``tck`` that
enters Update-DR, bit 0 of the shifted value starts BIST and bit 1 aborts it, with the same effect as ``BIST_CTRL``.
Shifting zeros reads the status without a command. ``tdo`` shows bit 0 of the selected register while in Shift-IR or
Shift-DR, and is low otherwise.

Memory BIST
-----------

A start (from ``BIST_CTRL`` or the TAP) makes the top lower ``s_axis_tready`` and ``line_req_ready``, drain the sample path
and let the line in progress and a request waiting behind it finish reading, and then start the four partition engines
together. Each engine drains its queues and pipelines, then runs March C- on its four SRAMs in parallel through their
BIST ports::

    up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

Every write of a run puts the same value into all 64 bits of a word (solid backgrounds of all zeros and all ones), and
every read is compared as a whole word with all zeros or all ones. A word that differs in any bit sets the fail bit of its
SRAM. With the banks idle, ``bist_done`` rises 5,127 cycles after the edge that samples ``bist_start``.

A run leaves every count at zero. An abort stops the run within a few cycles and is followed by a write of zero to every
word, so an aborted run also leaves every count at zero, and ``done`` stays 0. The readies rise again once every partition
has finished. After an abort they rise at most 560 ``core_clk`` cycles after the abort command (the end of the write's
data phase, or the rising edge of ``tck`` that enters Update-DR), or after the end of the drain when the abort comes
during it. Words already read for ``m_axis`` still leave while BIST runs. At the SRAM pins, ``A_MEN`` and ``A_BIST_MEN``
are both low in the cycle before and the cycle after every change of ``A_BIST_EN``.

Results
~~~~~~~

SRAM b of partition p is SRAM 4p + b. When that SRAM alone fails a complete run, the status reads as below and every other
fail bit is 0. Several failing SRAMs set their bits together.

.. list-table::
   :header-rows: 1

   * - Where
     - Bit
     - Value
   * - partition p
     - ``bist_fail[b]``, ``bist_done``
     - 1, 1
   * - ``BIST_STATUS``
     - [16 + 4p + b]
     - 1
   * - ``BIST_STATUS``
     - [2] fail, [1] done, [0] busy
     - 1, 1, 0
   * - TAP BIST register
     - [2 + 4p + b]
     - 1
   * - TAP BIST register
     - [1] done, [0] busy
     - 1, 0

After a run with no failure every fail bit and ``fail`` read 0 with ``done`` 1. After an aborted run they read 0, and so
does ``done`` in both status registers. After a reset of ``rst_n`` the partitions' ``bist_fail`` read 0, and so do
``BIST_STATUS`` and the TAP's BIST register once the fail bits of the status have cleared (see `Resets`_).

Aborts
~~~~~~

An abort acts only on a run in progress. At the top that is while ``busy`` is 1 in the core domain, from the start's
arrival until the last partition has finished. The run then ends with ``done`` 0 and every fail bit 0, whatever the SRAMs
returned. An abort that arrives while ``busy`` is 0 is ignored, including one after a finished run and one together with a
start. The partitions then receive no abort, no clear is made, and ``BIST_STATUS`` and the TAP's BIST register keep their
values, the fail bits of a failing run included.

At a partition, ``bist_abort`` is taken when it is sampled at any edge from the one after the edge that samples
``bist_start`` up to the second edge before ``bist_done`` rises, and ``bist_fail`` is then 0 when ``bist_done`` rises. It is
ignored when sampled at the last edge before ``bist_done`` rises, while ``bist_done`` is high, or during the reset clear,
so ``bist_done`` and ``bist_fail`` keep their values. One sampled at the same edge as ``bist_start`` cancels the start.

Fault coverage
~~~~~~~~~~~~~~

With one fault in an SRAM, the run detects:

* a cell stuck at 0 or at 1, and a bit of the read path stuck at 0 or at 1 up to ``A_DOUT`` (a whole column);
* transition faults, rising and falling, of any cell;
* address decoder faults: an address that reaches no word, a word that no address reaches, an address that reaches
  several words, and several addresses that reach one word. An address line stuck at 0 or 1 is one of these;
* inversion, idempotent and state coupling faults between cells of different words, in either address order.

It does not detect:

* coupling faults and bridges between two bits of one word that show only when the bits hold different values, or when
  one bit changes and the other does not, because every write puts the same value into all bits of a word;
* data retention faults, because the run has no pause and at most 2,045 cycles (17.4 us) pass between the write and the
  read of a cell;
* a cell stuck open that returns the previous read, except in words 0 and 511, because every other read expects the
  value of the read before it;
* deceptive read-destructive faults, because each read is followed by a write of the same cell or, in the last element,
  by no further read;
* faults on the functional port ahead of the macro's BIST multiplexer (``A_ADDR``, ``A_DIN``, ``A_BM``, ``A_MEN``,
  ``A_WEN``, ``A_REN``), because the run uses the BIST port alone.

A fail bit names the SRAM, not the word or the bit.

Test mode
---------

``test_mode`` high selects the scan clocks: the top's core and AHB registers run on ``scan_clk_top`` and partition k on
``scan_clk_partk``. ``A_MEN``, ``A_BIST_EN`` and ``A_BIST_MEN`` of every SRAM are held low, and the reset synchronizers are
bypassed. Eight chains run from ``scan_in[i]`` through the top's segment i and the segment i of partitions 0, 1, 2 and 3,
in that order, to ``scan_out[i]``. A lockup latch sits at each crossing between domains.

The tester drives the scan clocks with a 40 ns period and pulses 20 ns wide.

* Shift: ``scan_en`` is 1 and the clocks rise at 0 (top), 8, 16, 24 and 32 ns (partitions 0 to 3) of each period.
* Each change of ``scan_en`` happens in a period with no scan clock pulse. One such period separates the last shift from
  capture and capture from the next shift.
* Capture: ``scan_en`` is 0 and exactly one scan clock pulses in each capture period, rising at 0 ns. The five domains are
  covered by separate patterns, so a register never captures a value that another domain launched in the same period.

A pulse of ``scan_clk_top`` clocks the top's core and AHB registers, and a pulse of ``scan_clk_partk`` clocks the
registers of partition k. No other register is clocked. Every register is clocked on the rising edge of its scan clock,
and ``test_mode`` holds every clock gate open, so the registers behind clock gates (the hit-queue entries, the
write-back and readout registers) take their D input with ``scan_en`` at 0 and shift with ``scan_en`` at 1 on every pulse,
like the other flip-flops.

``rst_n`` acts directly in test mode. The tester changes it, like its other inputs, at most 10 ns into a period, and may
do so in a period in which a scan clock pulses. A register whose scan clock rises while ``rst_n`` is low stays in reset
for that pulse. A release 10 ns or less into a period in which ``scan_clk_partk`` pulses therefore takes effect at
partition k's next pulse, and the partition's reset clear ends one pulse of its clock later than after a release in the
period before.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Edge
     - Description
   * - ``hit_valid[3:0]``
     - in
     - west
     - one hit for bank b
   * - ``hit_word[35:0]``
     - in
     - west
     - word address of bank b's hit in bits 9b+8 to 9b
   * - ``hit_lane[11:0]``
     - in
     - west
     - lane of bank b's hit in bits 3b+2 to 3b
   * - ``hit_credit[7:0]``
     - out
     - west
     - credits returned for bank b this cycle, 0 to 2, in bits 2b+1 to 2b
   * - ``rd_req_valid``, ``rd_req_line[7:0]``, ``rd_req_word[2:0]``
     - in
     - east
     - read word m of line y
   * - ``rd_rsp_valid``, ``rd_rsp_data[63:0]``
     - out
     - east
     - the word read, before decay
   * - ``clk``, ``rst_n``
     - in
     - south
     - clock, reset (active low, asynchronous assertion)
   * - ``cfg_decay[3:0]``
     - in
     - south
     - decay shift K
   * - ``bist_start``, ``bist_abort``
     - in
     - south
     - one-cycle commands
   * - ``bist_done``
     - out
     - south
     - engine idle and memory ready
   * - ``bist_fail[3:0]``
     - out
     - south
     - failing SRAM of bank b, valid while ``bist_done`` is 1
   * - ``test_mode``, ``scan_en``, ``scan_in[7:0]``
     - in
     - south
     - test controls and chain inputs
   * - ``scan_out[7:0]``
     - out
     - south
     - chain outputs

Every data and control port is registered at the boundary. ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in`` and
``scan_out`` are not.

Hits and credits
~~~~~~~~~~~~~~~~

The sender keeps a credit count for each bank. It starts at zero at reset, rises by ``hit_credit`` each cycle, and falls by
one for each hit sent. A hit is sent only with a credit in hand. One credit stands for one hit: a hit that merges into the
queue's tail entry returns its credit at once, and a new entry returns its credit when it leaves the queue, so a bank can
return two credits in one cycle. After the reset clear, each bank grants its queue depth D in credits, two a cycle, before
``bist_done`` rises. D is a parameter of ``tpe_partition`` (4 to 16) and the sender never needs to know it.

A hit for bank b carries the word a and lane j defined in `Image organization`_. A hit that matches the tail entry's word
and sets a lane that is not yet set merges into that entry, unless that entry leaves the queue in the same cycle. Any other
hit takes a new entry. At low load, hits on one word in consecutive cycles therefore take separate entries, and merging
starts once the queue backs up.

Readout
~~~~~~~

A request sampled at edge t reads word {line[7:2], word} of bank line[1:0]. The response leaves the boundary register at
edge t+4 (``rd_rsp_valid`` high for one cycle), carrying the counts before decay in lanes 0 to 7; the decayed word is
written back. Requests must be at least 4 cycles apart. Readout has priority over hits at the SRAM port, so the latency is
fixed.

Lane j of partition p's word m of line y holds pixel x = 32m + 4j + (p ^ h(y)). The top's transposer builds output
words 4m to 4m+3 from word m of the four partitions.

BIST and clear
~~~~~~~~~~~~~~

``bist_done`` is low from reset until the reset clear and the credit grant have finished, and from the cycle after
``bist_start`` until the run (and, after an abort, the clear) has finished. The sender sends no hit and no read request from
the cycle of ``bist_start`` until ``bist_done`` is high again. ``bist_fail[b]`` is the result of the last complete run and
is zero after reset and after an aborted run. An abort that reaches a finished engine is ignored (see `Aborts`_).
