Both levels rebuilt from a clean checkout
=========================================

A fresh clone of a91ccc6 under ``/var/cache`` ran ``make flow-partition-route`` and ``make flow-top-route`` at 8
threads: 30 minutes for the partition (synthesis to views) and 41 for the top, 70 minutes together. The flow's inputs
are the same at c6c0cbd, which adds the two IR workloads to the sign-off configuration; the sign-off runs below are
c6c0cbd's ``make signoff-partition``, ``signoff-partition-shift``, ``signoff-top`` and ``signoff-top-shift`` (with
``SIGNOFF_FLAGS=--record``) and ``make signoff-scripts``, which are the steps of ``make signoff-checks``.

The partition's netlist differs from run 014's, since db65137 gave ``tpe_sram`` a reset port for its simulation check
after run 011's layout was built.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Figures
   * - ``tpe_partition``
     - SIGNOFF PASS, 27 checks
     - setup +0.282, hold +0.016 ns; 21,639 placed cells, 55.4%; func power 33.66 mW, IR 0.061%
   * - ``tpe_partition-shift``
     - SIGNOFF PASS, 27 checks
     - shift power 11.97 mW, IR 0.018%
   * - ``tpe_top``
     - FAIL on ``slack``
     - setup -0.240 ns in func and bist at the slow corner (36 endpoints, -5.67 ns in all), from
       ``u_segment.u_step.spare_valid`` through the input's ready chain to ``u_axis_in.skid_data[26]``
   * - own checks
     - flat timing fails, the rest pass
     - flat slow func and bist -0.251 ns; launch separation 6.99 ns; hold buffers 1.37% / 0.79%; chains 8 x 316-317
       (partition); shift and reset simulations pass on both levels

The top runs were stopped after ``slack``, ``lvs`` and ``power`` had reported, once the cause was found.

Cause
-----

The flow's ECO timed the routed top at +0.288 ns. Timing the same database in a session of its own with the same
libraries, SDC and the flow's SPEF gave +0.286 ns with one corner loaded and with two, so loading several corners was
not the cause. Setting the vias back to the technology LEF's resistance before extraction changed nothing either: the
extraction takes the via resistance from its rules. The sign-off's slow SPEF is the same extraction with
``C_UNIT 1.12 PF`` (its fast SPEF has 0.88), and scaling the flow's extraction in the same way gives -0.2403 ns on the
path, the sign-off's figure to the picosecond. a118460 makes the ECO and the partition's views extract with the
corner's capacitance (Timing constraints, section Flow parasitics); run 018 rebuilds from the partition's ECO on.
