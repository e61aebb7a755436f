Hand-off views
==============

``make views`` writes the views that chip integration takes of both levels, ``tpe_partition`` and ``tpe_top``, into
``build/views/LEVEL/``. It reads only the final databases and the flow's results (``6_final.odb``, ``6_final.gds`` and,
for the partition, the LEF and Liberty of ``flow/scripts/abstract.tcl``), and reruns no flow stage. ``VIEWS_RESULTS``
names the flow results folder and ``VIEWS_OUT`` the output folder, so the views of an earlier build can be written
beside it. Writing and checking both levels took 14 minutes at 4 threads on run 022. Nothing under ``build/views``
is committed.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Written by
   * - ``LEVEL.gds``
     - the final GDS, copied
     - ``cp``
   * - ``LEVEL.lef``
     - outline, signal pins with their layers and antenna data, supply pins, obstructions
     - partition: ``abstract.tcl``; top: ``write_abstract_lef -bloat_occupied_layers``; antenna data by
       ``lef_antenna_annotate`` (``flow/scripts/lef_antenna.tcl``), and for a pin without a wire by
       ``scripts/views_lef.tcl``
   * - ``LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - setup view, library ``LEVEL_CORNER``, read with ``read_liberty -max``
     - partition: ``abstract.tcl``; top: ``scripts/views_liberty.tcl``
   * - ``LEVEL_slow_min.lib``, ``_typ_min.lib``, ``_fast_min.lib``
     - hold view, library ``LEVEL_CORNER_min``, read with ``read_liberty -min``
     - ``scripts/views_hold.py``
   * - ``LEVEL.v``
     - netlist without supply pins, for timing
     - ``write_verilog``
   * - ``LEVEL_lvs.v``
     - netlist with supply pins, for LVS
     - ``write_verilog -include_pwr_gnd``
   * - ``LEVEL_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics
     - ``flow/scripts/extract_spef.tcl``, then nominal for typical
   * - ``LEVEL_func.sdc``, ``_shift.sdc``, ``_capture.sdc``, ``_bist.sdc``
     - the constraints of each mode
     - ``write_sdc`` after ``read_sdc`` of ``constraints/LEVEL.sdc``
   * - ``MANIFEST.txt`` (one for both levels)
     - every file with its size and SHA-256, the commit, and the flow results folder with the checksum of each
       ``6_final.odb``
     - ``scripts/views_manifest.py``

Netlists
~~~~~~~~

Both netlists leave out the cells whose subcircuit in the kit's CDL holds no device. In SG13G2 these are
``sg13g2_fill_1``, ``_2``, ``_4`` and ``_8``, and the netlist script finds them in the CDL on every run. Every other
physical cell stays, antenna diodes (``sg13g2_antennanp``) included, because they hold diodes and the extracted nets
load their pins. On run 022 the partition keeps 22,226 instances and the top 34,127. The top instantiates the four
partitions as ``tpe_partition``, whose module is in the partition's own netlists, and the partition instantiates the
SRAM macros as black boxes.

The sign-off's ``lvs`` compared neither netlist. It extracts the GDS with Magic and compares every pin of every
instance with the final database: in run 022 its item ``top/tpe_top`` compared 86,026 instances (the 34,127 above and
51,899 fill cells), 33,707 nets and 232 ports, with the partitions as black boxes that their own run checks.
``LEVEL_lvs.v`` is written from that same database for an integrator's LVS.

Parasitics and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~

The SPEF files come from the flow's extraction script, which scales the kit's nominal capacitance by 1.12 for slow
and 0.88 for fast with resistance unchanged, as the sign-off does (Timing constraints, section Flow parasitics). The
typical file has the nominal values, and matches the sign-off's typical SPEF of run 022 net for net.

Each SDC is read in its mode (``SIGNOFF_MODE``) with the clock tree built and all three corners loaded with their
SPEF, so that the port budgets get the reference register that the sign-off picks, and is written back as plain
commands. The files need neither ``/opt/signoff/sdc.tcl`` nor the mode variable.

Liberty of the top
~~~~~~~~~~~~~~~~~~

Each corner is written in a session of its own, with the kit's cells and the partition's views of that corner, from
the corner's own SPEF of the views. As in ``abstract.tcl``, the SPEF is read with ``read_spef``, because parasitics
extracted in the same session stay in the database and never reach the timer, and the output loads are set to 0
before ``write_timing_model``, because the model keeps the SDC's load in the delay that each output table starts
from and the user's load is then added again. The top's SDC also drives its clock ports, and ``write_timing_model``
would add that driver to every arc, so its ``set_driving_cell`` is applied to data inputs only.

The top reads the partition's setup view with ``-max`` and its hold view with ``-min`` here and in every later step,
so that the earliest paths through a partition (``scan_out``) are timed on the hold view.

Antenna data of the top
~~~~~~~~~~~~~~~~~~~~~~~

``lef_antenna_annotate`` takes the metal of each pin from its net's wire inside the block. At the top, ``htrans[0]``
and ``hwdata[31:16]`` reach no cell, so their nets have no wire, and the procedure gives them ``ANTENNAGATEAREA 0``
without ``ANTENNAPARTIALMETALAREA``. ``scripts/views_lef.tcl`` then gives each such pin the area of its own shapes on
their layer (0.2 um2 on Metal3 for each of these pins on run 022). The partition has no such pin, and neither has
run 024's top.

Hold view
~~~~~~~~~

``write_timing_model`` gives each clock-to-output arc one delay, that of the latest path. Where several registers reach
an output, the earliest path is shorter, and a receiver's hold check on that view is optimistic by the difference. On
run 022's top this is the AHB read data (``hrdata``), whose read multiplexer leaves 3.02 ns between its latest and
earliest path at the slow corner, 1.79 ns at typical and 1.10 ns at fast. The partition registers every output, and
its two paths differ by less than 1 ps.

We therefore write a second view for hold at every corner. ``scripts/views_arcs.tcl`` times the layout with the
corner's SPEF in the conditions of ``write_timing_model`` (no port delays, derates or source latency, and zero
output load) and records the latest and earliest arrival of every clock edge at every output and transition.
``scripts/views_hold.py`` copies the setup view and moves each clock-to-output table by the earliest arrival less
the latest. At zero external load the hold table then holds the earliest arrival itself.

The input arcs stay as they are, because ``write_timing_model`` already forms the hold margin of an input from its
earliest path and the setup margin from its latest. The clock tree arcs and the output transition tables stay too.

The shift is exact at zero external load. At a load ``C`` the error is the difference between the load slopes of
the output driver's arc on the earliest path and of the arc that the table was built from, times ``C``. Both arcs
belong to the one driver of the output net, so the error is small. The check below measures it at the SDC's load
(10 or 20 fF) and holds it to the same 2 ps and 60 ps as the setup view.

At the chip, each corner is read as a pair::

    read_liberty -corner slow -max tpe_partition_slow.lib
    read_liberty -corner slow -min tpe_partition_slow_min.lib

Check
-----

``views-check`` runs on every view, continues past a failure and fails if any step failed. Every tool run also fails
on a warning, a missing file or a time-out.

* OpenROAD reads each LEF after the kit's technology LEF, and finds the macro with signal and supply pins.
* Every signal pin of each LEF carries ``ANTENNAPARTIALMETALAREA`` and, under ``ANTENNAMODEL OXIDE1``,
  ``ANTENNAGATEAREA``, and every output pin also ``ANTENNADIFFAREA``. An input that reaches only gates has no diffusion,
  and LEF then leaves the diffusion out.
* OpenSTA reads, at every corner and in every mode, the level's Liberty files (for the top, the partition's setup and
  hold views), its netlist, its SPEF and its SDC with no error or warning. Every net that has a load carries
  parasitics. The clock tree's dummy loads have no net to annotate.
* Each Liberty view is timed against its level's layout at the boundary (below).

Boundary timing
~~~~~~~~~~~~~~~

``scripts/views_arcs.tcl`` times the layout (netlist and SPEF of the views) with the SDC that the view was written
from, with port delays, derates and clock uncertainty set aside as ``write_timing_model`` sets them aside. It launches
each input unclocked at time 0 and records, for every input, transition, clock and edge, the setup margin
(data arrival, less the clock's arrival at the register, plus the setup time) and the hold margin (the reverse, plus
the hold time), each the largest over the registers. For every output, transition and launching edge it records the
longest and the shortest delay from the clock port at the SDC's load. The same script then times the Liberty cell
alone, in a wrapper with the level's ports, the same clocks (propagated, since the arcs hold the insertion delay) and
the same loads, with the setup view read for the latest paths and the hold view for the earliest.
``scripts/views_check.py`` compares the two.

The views are never optimistic when the setup margin (setup view), the hold margin (hold view) and the longest delay
(setup view) are at least the layout's, and the shortest delay (hold view) at most the layout's. The check accepts
2 ps either way for the lumped load of the output tables, and fails on an arc that is missing on either side.

In the layout's session every clock is made its own asynchronous group (``set_clock_groups -asynchronous``) as soon
as the SDC creates it. A boundary arc pairs an input or an output with one clock, so this removes no path that an arc
is made of. It removes the paths between ``core_clk`` and ``hclk`` or ``tck``. The top's SDC times its port budgets
(``at_mean_arrival``) before its crossing exceptions are read, and without the groups OpenSTA then finds no common
period between those clocks (8.51 ns against 20 and 40 ns) and warns on every later path search. By the
specification ``hclk`` and ``tck`` are asynchronous to ``core_clk``, and a view is written in ``func`` only.

Pessimism bound
~~~~~~~~~~~~~~~

The bound is 60 ps. A view written as above holds the layout's own margins and delays, from the same SPEF and corner,
so the input arcs agree to the Liberty's five decimals (0.01 ps). Pessimism can only come from the output tables,
which replace the driver's response into its RC net by a lumped load (the pin's ``capacitance``) and interpolate
linearly between load points. That error is at most the driver's table slope times the lumped capacitance, and well
under it, because the net's resistance shields part of that capacitance. On run 022's top the product reaches 171 ps
(``hrdata[28]``, 4.6 ps/fF into 37 fF), while the measured error of the longest and shortest delays is within 2 ps at
every corner. We take 60 ps, about a third of that worst product, as the limit beyond which a table has gone wrong.
The hold view adds only the spread of the driver's load slope between two of its arcs (Hold view, above), which the
same measurement includes.

Note that the longest delays come out up to 2.0 ps short, not long. The tables leave out the resistance of the net
between the driver and the pin, so a load at the pin adds no wire delay in the view. At a load well above the SDC's,
the setup view is optimistic by about that resistance times the load (about 0.1 ps/fF on ``m_axis_tlast``).

Bad inputs
~~~~~~~~~~

``make views-bad``, part of ``make test``, runs the check on three inputs and must see each fail for its own reason.

* ``tests/cases/views_no_antenna.lef`` must fail on its pin ``hit_out`` alone.
* The tiny block (``tests/cases/views_tiny.v``, two registers reaching ``hit_out`` 0.6 ns apart) gets its setup view
  from ``tests/cases/views_tiny_view.tcl`` and its hold view from ``views_hold.py``, as the levels do. With the setup
  arc of ``hit_in`` made 50 ps short, the check must fail on that arc.
* With the hold view built from a shortest ``hit_out`` rise 50 ps too late, the check must fail on that arc.

The block's true pair of views must pass.

Results
-------

On run 022 we ran ``make views`` at commit 65ff968 with ``VIEWS_RESULTS`` on a scratch folder that holds run 022's
final databases and GDS of both levels, with the partition's LEF and Liberty written again from run 022's partition
by ``abstract.tcl`` as of commit 31e203e (SPEF read back, output loads cleared). It exits 0 after 14 minutes.

.. list-table::
   :header-rows: 1

   * - Check
     - Partition
     - Top
   * - LEF read
     - pass, 168 signal pins
     - pass, 230 signal pins
   * - antenna data
     - 168 of 168 pins
     - 230 of 230 pins, 17 of them from their own shapes
   * - netlist, SPEF and SDC read, annotation
     - pass at every corner and mode
     - pass at every corner and mode
   * - boundary arcs compared at each corner
     - 665
     - 767
   * - input setup and hold margins
     - equal to the layout at every corner
     - equal to the layout at every corner
   * - longest delay, setup view
     - 0.1 to 1.8 ps short
     - up to 2.0 ps short (fast, ``m_axis_tlast`` at 20 fF), up to 0.1 ps long
   * - shortest delay, hold view
     - 0.1 to 1.8 ps short
     - up to 2.0 ps short, up to 0.1 ps long
   * - shortest delay, setup view alone
     - within 1 ps
     - long by up to 3,024 ps (slow), 1,791 ps (typ) and 1,096 ps (fast) on ``hrdata``
   * - faults
     - 0
     - 0

The last row is the spread that the hold view removes, read from the zero-load runs of ``views_arcs.tcl``.

On run 023's partition (the outline at freeze) we wrote the LEF and Liberty with ``abstract.tcl`` as of commit
31e203e and ran ``make views-partition views-check VIEWS_LEVELS=tpe_partition`` at commit 65ff968. The check exits 0
with the same figures as run 022's partition: 665 arcs at each corner, input margins equal to the layout, and the
longest and shortest delays within 1.7 ps. The new ``abstract.tcl`` therefore writes views within the bound, where
the earlier script's views of run 022's partition were off by up to 3,221 ps on their input arcs and 1,167 ps on
their output arcs at the slow corner.
Run 023 has no top.

Run 024 is a complete build at commit 7da26c0, whose flow wrote the partition's views with that same
``abstract.tcl``. ``make views`` on its results at commit be66e18 exits 0 after 15 minutes.

.. list-table::
   :header-rows: 1

   * - Check
     - Partition
     - Top
   * - antenna data
     - 168 of 168 pins
     - 230 of 230 pins, every one from its wire (``htrans[0]`` now has one)
   * - netlist, SPEF and SDC read, annotation
     - pass at every corner and mode
     - pass at every corner and mode
   * - input setup and hold margins
     - equal to the layout at every corner
     - equal to the layout at every corner
   * - longest delay, setup view
     - up to 1.7 ps short
     - up to 1.7 ps short, up to 0.1 ps long
   * - shortest delay, hold view
     - up to 1.7 ps short
     - up to 1.7 ps short, up to 0.1 ps long
   * - shortest delay, setup view alone
     - within 1 ps
     - long by up to 2,828 ps (slow), 1,697 ps (typ) and 1,053 ps (fast)
   * - faults
     - 0 of 665 arcs at each corner
     - 0 of 767 arcs at each corner

Not checked
-----------

* Output transitions. The hold view keeps the setup view's transition tables, and the check compares delays only. On
  run 022's top, timed by hand at the SDC's loads, the view's output slew is up to 8.4 ps slower than the earliest
  path's at the slow corner and 2.8 ps at fast (``hrdata[2]`` fall), which lengthens a receiver's first stage by a
  fraction of that. The setup view's slew is up to 2.2 ps faster than the latest path's.

* The LEF's shapes against the GDS, which the sign-off's ``macros`` check covers for the partition at the top.
* Combinational arcs from input to output, which neither level has at its boundary apart from scan.
* The LVS netlist against the GDS. The sign-off's ``lvs`` compares the database instead.
