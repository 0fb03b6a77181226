.. list-table:: DRC draws on the R12 layout, 98 of 486 windows each
   :header-rows: 1

   * - Seed
     - Run
     - Markers beyond a stock block's
     - Stock markers (not judged)
     - Run time
   * - default
     - R12 whole run (``-j 8``, shared with the other checks)
     - 0
     - 81,612
     - 3,835 s
   * - 2
     - ``--only drc --seed 2 -j 2``
     - 0
     - 81,860
     - 3,833 s
   * - 3
     - ``--only drc --seed 3 -j 2``
     - 0
     - 83,802
     - 3,963 s
   * - 4
     - ``--only drc --seed 4 -j 2``
     - 0
     - 82,456
     - 4,034 s

Four draws are known on this layout so far. If the draws are independent and uniform, the expected number of windows never drawn is 486 x (388/486)^4, about 197, so about 289 windows (59%) are expected to have been checked. This is an estimate: the report does not name its windows, so the windows actually checked are not known, and the windows never drawn were not checked.
