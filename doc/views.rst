Hand-off views
==============

``make views`` writes the views that chip integration takes of both levels, ``tpe_partition`` and ``tpe_top``, into
``build/views/LEVEL/``. It reads only the final databases and the flow's results (``6_final.odb``, ``6_final.gds`` and,
for the partition, the LEF and Liberty of ``flow/scripts/abstract.tcl``), and reruns no flow stage. ``VIEWS_RESULTS``
names the flow results folder and ``VIEWS_OUT`` the output folder, so the views of an earlier build can be written
beside it. Both levels take about 10 minutes at 4 threads, and the check another few minutes. Nothing under
``build/views`` is committed.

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
       ``lef_antenna_annotate`` (``flow/scripts/lef_antenna.tcl``)
   * - ``LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model, library ``LEVEL_CORNER``
     - partition: ``abstract.tcl``; top: ``scripts/views_liberty.tcl``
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

Each corner is written in a session of its own, with the kit's cells and the partition's view of that corner, from the
corner's own SPEF of the views. Three things differ from ``abstract.tcl``:

* The SDC's ``set_driving_cell`` is applied to data inputs only, because the top's SDC drives its clock ports too and
  ``write_timing_model`` would add that driver to every arc.
* The SPEF is read with ``read_spef``. Parasitics from ``extract_parasitics`` in the same session stay in the database
  and never reach the timer. On run 022's partition that left 21,852 of its drivers without wire load.
* The output loads are set to 0 before ``write_timing_model``. The model keeps the SDC's load in the delay that each
  output table starts from, and the user's load is then added again.

Check
-----

``views-check`` runs on every view, continues past a failure and fails if any step failed. Every tool run also fails
on a warning, a missing file or a time-out.

* OpenROAD reads each LEF after the kit's technology LEF, and finds the macro with signal and supply pins.
* Every signal pin of each LEF carries ``ANTENNAPARTIALMETALAREA`` and, under ``ANTENNAMODEL OXIDE1``,
  ``ANTENNAGATEAREA``, and every output pin also ``ANTENNADIFFAREA``. An input that reaches only gates has no diffusion,
  and LEF then leaves the diffusion out.
* OpenSTA reads, at every corner and in every mode, the level's Liberty files (for the top, the partition's view), its
  netlist, its SPEF and its SDC with no error or warning. Every net that has a load carries parasitics. The clock tree's
  dummy loads have no net to annotate.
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
the same loads. ``scripts/views_check.py`` compares the two.

A view is never optimistic when its setup margin, its hold margin and its longest delay are at least the layout's, and
its shortest delay at most the layout's. A Liberty arc holds one delay for both, so an output arc can meet both only
within the accuracy of its table. The check therefore accepts 2 ps either way, and fails on an arc that is missing on
either side.

Pessimism bound
~~~~~~~~~~~~~~~

The bound is 60 ps. A view written as above holds the layout's own margins and delays, from the same SPEF and corner,
so the input arcs agree to the Liberty's five decimals (0.01 ps). Pessimism can only come from the output tables,
which replace the driver's response into its RC net by a lumped load (the pin's ``capacitance``) and interpolate
linearly between load points. That error is at most the driver's table slope times the lumped capacitance, and well
under it, because the net's resistance shields part of that capacitance. On run 022's top the product reaches 171 ps
(``hrdata[28]``, 4.6 ps/fF into 37 fF), while the measured error of the longest delays is within 2 ps at the fast
corner. We take 60 ps, about a third of that worst product, as the limit beyond which a table has gone wrong.

Bad inputs
~~~~~~~~~~

``make views-bad``, part of ``make test``, must fail on ``tests/cases/views_no_antenna.lef`` naming only its pin
``hit_out``, and on the tiny block's view (``tests/cases/views_tiny_view.tcl``) with the setup arc of ``hit_in`` made
50 ps short, naming that arc, while the same block's true view passes.

Results on run 022
------------------

``make views`` with ``VIEWS_RESULTS`` on run 022's results and ``VIEWS_OUT`` on a scratch folder, at commit 711c2a7,
wrote every view of both levels. The top's boundary timing was then run by hand at the fast corner with the script as
committed after it. The check fails.

.. list-table::
   :header-rows: 1

   * - Check
     - Partition
     - Top
   * - LEF read
     - pass
     - pass
   * - antenna data
     - 168 of 168 pins (added here, run 022's abstract had none)
     - 213 of 230 pins. ``htrans[0]`` and ``hwdata[31:16]`` have no net inside the top, so no metal.
   * - netlist, SPEF and SDC read, annotation
     - pass at every corner and mode
     - pass at slow in every mode, the other corners not run
   * - input setup and hold arcs
     - off by -3,221 to +1,681 ps (slow)
     - equal to the layout (fast)
   * - longest clock-to-output delay
     - short by 264 to 1,167 ps (slow)
     - within 2 ps (fast)
   * - shortest clock-to-output delay
     - long by 264 to 1,167 ps (slow)
     - long by up to 1,096 ps on 64 arcs (fast), ``hrdata`` and the other outputs that several registers reach

The partition's views from ``abstract.tcl`` were written without wire parasitics and with the output loads kept. With
the corner's SPEF read and the loads cleared, as the top's script does, the same database gives input arcs equal to
the layout's and output arcs within 1 ps at the fast corner (tried by hand). ``abstract.tcl`` belongs to the flow and
is not changed here, so the partition's views fail until it reads its SPEF and clears the loads. The top's views,
which read the partition's, are then to be written again.

``write_timing_model`` gives each clock-to-output arc the longest delay only. Where several registers reach one
output, the shortest path is shorter, and a receiver's hold check on the view is optimistic by the difference. A
Liberty arc holds one delay, so this needs a second view for hold (a library read with ``-min``) or a flat hold check
at integration. Neither is written yet.

The top's boundary run also prints OpenSTA's warning that ``core_clk`` has no common period with ``hclk`` and
``tck``, which fails the run, because every run must end without warnings.

Not checked
-----------

* The LEF's shapes against the GDS, which the sign-off's ``macros`` check covers for the partition at the top.
* Combinational arcs from input to output, which neither level has at its boundary apart from scan.
* The LVS netlist against the GDS. The sign-off's ``lvs`` compares the database instead.
