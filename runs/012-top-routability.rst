Top global route: derating in the channel
=========================================

The trial global route of run 008 stopped with 2,729 overflow. We repeated it on a copy of that clock-tree
database in a script of its own (4 threads, no pin access step), which gave 2,500 overflow, and varied only the
routing settings.

Cause
-----

The congestion report puts 2,297 of the 2,500 in gcells over the partitions within 300 um of their side edges,
all at zero capacity, 177 in the outer margins and 26 in the spine. The nets are the side buses
(``rd_rsp_data`` in 2,323 entries, ``hit_word`` 972, ``hit_lane`` 650, ``hit_credit`` 633). At 1,600 um, 100 um
above the spine, the router had put only 67 nets into the column channel and 92 into the west margin, which
serves 60 pins. The rest crossed the blocked partitions.

This is a capacity matter. The layer adjustments (0.65 on Metal2, 0.50 on Metal3, 0.15 above) are the
partition's, meant for pin access among cells, and the top applied them to the whole die. The channel has no
rows and no cells, only the 137 nets on each side of the spine, which run north-south on Metal2 and Metal4:

.. list-table::
   :header-rows: 1

   * - Column channel, 40 um
     - Metal2
     - Metal4
     - Total
   * - Tracks
     - 83
     - 83
     - 166
   * - After the partition's derating
     - 29
     - 70
     - 99
   * - Nets on each side of the spine
     -
     -
     - 137

Fix
---

``fastroute_top.tcl`` sets no layer adjustment at the top and applies the partition's values as a region
adjustment over the spine's rows, where the cells are. A region adjustment can only lower capacity, so the layer
setting must be zero outside it. Region settings are not kept in the database, so the script is sourced again
before every global route, by ``route_top_pre.tcl`` and by the ECO.

Regions that began at the die edge or ended beside a partition gave some gcells a vertical capacity of about
65,000 tracks, with no error::

  Metal2     Vertical       496971      29856598          -5907.71%

The region therefore spans exactly the rows, which stand 15 um clear of the partitions, and ``flow-top-grt``
fails when a layer's derated capacity exceeds its tracks. It failed as it should on the log of experiment e4.

.. list-table::
   :header-rows: 1

   * - Experiment
     - Layer adjustment (Metal2, 3, 4, 5)
     - Region over the spine
     - Overflow
   * - e0
     - 0.65, 0.50, 0.15, 0.15
     - none
     - 2,500
   * - e2
     - 0 everywhere
     - none
     - 0
   * - e1, e3, e4
     - 0
     - crossing the partition edges or the die edge
     - 121 to 933, capacities wrapped
   * - e6
     - 0
     - 0.65, 0.50, 0.15, 0.15 over the rows
     - 0
   * - e7
     - 0.1
     - scaled to the same totals over the rows
     - 1, in the spine beside the rows

In e6 the channel carries 131 nets at 1,600 um (74 on Metal2, 57 on Metal4), 79% of its tracks.

Pins on the tracks
------------------

Run 008's detailed-route preparation warned ``No routing tracks pass through the center of Term`` on 672
partition pins, because the margins (40 and 70 um) are not multiples of the track pitches. The margins are now
40.32 um and 69.72 um, so every side pin lies on a Metal3 track, and ``partition_place.tcl`` fails on any side
pin that does not (it found 548 on run 008's placement). The channel stays at 40 um: the top's TopMetal1
straps continue both columns' supply pins only while the columns stand 16 strap pitches apart (1,669.12 um),
and a channel of 39.84 um left 62 of the 124 spine-facing pins unjoined. The east column's 62 south pins
therefore lie 0.16 um off the Metal2 tracks.

Flow run
--------

The whole top then ran from synthesis on the RTL of 2e53cf1 (``make flow-top-route``, 8 threads). Global route
after the repairs::

  Metal2          311341         60419           19.41%             0 /  0 /  0
  Metal3          433979        108437           24.99%             0 /  0 /  0
  Total          1709522        305031           17.84%             0 /  0 /  0

Not judged here: detailed routing of the channel at this density, and the placement blockages over the
margins and the channel, which we did not add because those areas have no rows.
