Top rebuilt at f41ca5d and recorded
===================================

The top was built again from synthesis on the committed head f41ca5d, which adds the tap pin rounding of c9f52d9 and
the simulation-check changes of db65137 to run 015. ``signoff run signoff/tpe_top.toml --record`` then ran whole and
wrote the top's figures to ``runs/signoff.csv``::

  SIGNOFF FAIL tpe_top (not signed off): 27 passed; failed: drc, record; open: equiv, rtl

Both failures were the pending rows for DRC and the record, under which nothing failed any more: the 64 off-grid
markers on the tap pins are gone (DRC 0), and the figures are recorded. The rows are removed, which leaves ``equiv``
and ``rtl`` open on their rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 015
     - This run
   * - Setup / hold, worst mode and corner (ns)
     - +0.108 / +0.031
     - +0.108 / +0.031
   * - DRC markers
     - 64
     - 0
   * - Placed cells, cell area (um2)
     -
     - 34,294, 521,462
   * - Static IR drop, power (func workload)
     -
     - 0.18%, 120.2 mW

Not rerun on this database: the project's own checks, which passed on run 015 (same flow apart from the tap pins).
