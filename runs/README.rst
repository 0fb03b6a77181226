Runs
====

Each row is one run of the flow or of synthesis that decided something. Slack is at ``SS_aged`` (setup) in picoseconds, and area is the core's. The records beside this page give the paths, the diagnosis and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`r01_trial_synthesis`
     - ``c3fcd28``
     - synthesis (8 and 6 bins)
     - +1 / -26 (estimate)
     - not reported
     - not run
     - not run
     - not run
     - 24,149 / 22,728 cell area
   * - :doc:`r02_placement_bins8`
     - ``c3fcd28``, ``4ae1b64``
     - detailed placement (8 bins)
     - +33.5
     - 0
     - not run
     - not run
     - not run
     - 46,866 core
   * - :doc:`r03_route`
     - ``13b02c6``, ``6e05234``
     - GDS (6 bins)
     - +46.2 (flow), +20.4 (sign-off)
     - 0
     - +4.1 (flow, FF), +9.3 (sign-off, FF)
     - 29 single tracks
     - 0 router violations
     - 44,080 core
   * - :doc:`r04_signoff`
     - ``13b02c6``, ``6e05234``, configuration ``0eef0b8``
     - whole sign-off run
     - +20.4
     - 0
     - +9.3 (``FF``)
     - 29 single tracks
     - 3,199 (M7.W.2)
     - 44,080 core
   * - :doc:`r05_signoff`
     - ``13b02c6``, ``d3a9969``
     - whole sign-off run
     - +23.0
     - 0
     - +9.4 (``FF``)
     - 29 single tracks
     - 6,385 (M5.W.3)
     - 44,080 core
   * - :doc:`r06_signoff`
     - ``048ec9d``, ``31847d1``
     - whole sign-off run
     - +28.2
     - 0
     - +17.7 (``FF``)
     - 2 single tracks
     - 12 (M8.S.5)
     - 44,080 core
   * - :doc:`r07_signoff`
     - ``048ec9d``, ``180de6c``
     - whole sign-off run
     - +28.2
     - 0
     - +17.7 (``FF``)
     - 2 single tracks
     - 4 (M8.S.5)
     - 44,080 core
   * - :doc:`r08_signoff`
     - ``048ec9d``, ``bfef612``
     - whole sign-off run, ``SIGNOFF PASS``
     - +28.2
     - 0
     - +17.7 (``FF``)
     - 2 single tracks
     - 0
     - 44,080 core
   * - :doc:`r09_closure`
     - ``754fcfc``, ``5d96b37``
     - GDS, eight sign-off groups
     - +6.98 (flow), +14.6 (sign-off)
     - 0
     - +4.13 (flow, FF), +3.6 (sign-off, FF)
     - 6 single tracks
     - 0 router violations
     - 44,080 core
   * - :doc:`r10_signoff`
     - ``754fcfc``, ``1105b4c``
     - whole sign-off run, ``SIGNOFF PASS``
     - +20.9
     - 0
     - +9.6 (``FF``)
     - 6 single tracks
     - 0
     - 44,080 core
   * - :doc:`r11_release`
     - ``754fcfc``, ``77d3981``
     - release run from a clean checkout, ``SIGNOFF PASS``
     - +20.9
     - 0
     - +9.6 (``FF``)
     - 6 single tracks
     - 0
     - 44,080 core
   * - :doc:`r12_margin`
     - ``754fcfc``, ``1105b4c`` (the R10 layout)
     - sign-off parasitics and slack on the R10 layout, endpoint slacks against the flow's
     - +20.9
     - 0
     - +9.6 (``FF``)
     - as R10
     - not run
     - 44,080 core
   * - :doc:`r12_shift_paths`
     - ``754fcfc``, ``1105b4c`` layout, shift constraints of ``c1699ed``
     - shift timing of the R10 layout as one tester clock, sign-off slack failed
     - +20.9 (func)
     - 0 (func)
     - -190.7 (shift, ``SS_aged``)
     - as R10
     - not run
     - 44,080 core
   * - :doc:`r12_signoff`
     - ``a845e0d``, ``0f6fda0``
     - whole sign-off run, ``SIGNOFF PASS``
     - +14.9
     - 0
     - +10.8 (``FF``)
     - 6 single tracks
     - 0 (14 draws)
     - 44,080 core
   * - :doc:`r13_release`
     - ``a845e0d``, ``d0109a9``
     - release run from a clean checkout, ``SIGNOFF PASS``
     - +14.9
     - 0
     - +10.8 (``FF``)
     - 6 single tracks
     - 0
     - 44,080 core
   * - :doc:`r14_repair`
     - ``a845e0d``, flow at ``f5e5b63``, synthesis at ``fbf357d``
     - GDS and the sign-off's slack, electrical and clocks groups, 102,717 placed standard cells (P2)
     - +13.8
     - 0
     - +10.9 (``FF``)
     - 125 gcells at global routing
     - 0 router violations
     - 44,080 core
   * - :doc:`r15_shared_filter`
     - ``10bc161``, flow of R14 (``2f096a4``)
     - GDS, the flow's own timing; global placement by wire length alone
     - +25.0 (flow)
     - 0
     - +11.7 (flow, ``FF``)
     - 27 at global routing (total)
     - not run
     - 44,080 core
   * - :doc:`r16_signoff`
     - ``10bc161``, flow at ``e8232c1``
     - whole sign-off run, ``SIGNOFF OPEN`` (mutants)
     - +12.0
     - 0
     - +11.1 (``FF``)
     - 86 at global routing (total), 0 router violations
     - 0 beyond a stock block's in every draw
     - 44,080 core
   * - :doc:`r17_release`
     - ``10bc161``, ``195466a``
     - release run from a clean checkout, ``SIGNOFF FAIL`` (mutants only)
     - +12.0
     - 0
     - +11.1 (``FF``)
     - as R16 (same DEF)
     - 0 beyond a stock block's
     - 44,080 core
   * - :doc:`r18_placement_repair`
     - ``965732c``, flow at ``1261ff0``
     - GDS, sign-off groups slack, electrical and clocks; attempts a to g of the placement repair
     - +18.9
     - 0
     - +10.8 (``FF``)
     - 38 gcell edges at global routing, all with free tracks; 0 router violations
     - see R19 (same DEF)
     - 44,080 core
   * - :doc:`r19_signoff`
     - ``965732c``, flow at ``1261ff0``, run at ``df2f9ce``
     - whole sign-off run, ``SIGNOFF OPEN`` (mutants); same DEF as R18 attempt g
     - +18.9
     - 0
     - +10.8 (``FF``)
     - as R18 (same DEF)
     - 0 beyond a stock block's in 30 draws
     - 44,080 core
   * - :doc:`r20_release`
     - ``965732c``, ``5d77bf5``
     - release run from a clean checkout, ``SIGNOFF FAIL`` (mutants only)
     - +18.9
     - 0
     - +10.8 (``FF``)
     - as R19 (same DEF)
     - 0 beyond a stock block's
     - 44,080 core
   * - :doc:`r21_signoff`
     - RTL of ``d55e76e`` (netlist frozen at ``5d77bf5``), run at ``73411f7``
     - whole sign-off run, ``SIGNOFF OPEN`` (mutants); same DEF as R19; bench 25.3 s; trial layouts T1 and T2 of the unfrozen RTL
     - +18.9
     - 0
     - +10.8 (``FF``)
     - as R19 (same DEF)
     - as R19 (same DEF)
     - 44,080 core
   * - :doc:`r22_release`
     - ``5ae2fc8`` (netlist frozen at ``5d77bf5``)
     - release run from a clean checkout beside the lock, ``SIGNOFF FAIL`` (mutants only); lock and record passed; same DEF as R19; bench 14.7 s
     - +18.9
     - 0
     - +10.8 (``FF``)
     - as R19 (same DEF)
     - as R19 (same DEF)
     - 44,080 core
   * - :doc:`r23_layout`
     - ``1bfe5bc``, ``0163755``
     - GDS; a whole sign-off run without ``--record`` at ``d4a3838``, with errors from a temporary print in the bench; 1.53 times synthesis placed
     - +15.9
     - 0
     - +11.0 (``FF``)
     - not read
     - 0 beyond a stock block's (probe run)
     - 44,080 core
   * - :doc:`r24_signoff`
     - ``1bfe5bc``, ``f4ac42b`` (views ``0c63a3d``)
     - whole sign-off run with ``--record``, ``SIGNOFF OPEN`` (mutants only); buffer trees on nets of many loads
     - +17.9
     - 0
     - +11.0 (``FF``)
     - 0 (routing check passed)
     - 0 beyond a stock block's
     - 44,080 core
   * - :doc:`r25_signoff`
     - ``1bfe5bc``, ``2797d28``
     - whole sign-off run with ``--record``, ``SIGNOFF OPEN`` (mutants only); same DEF as R24; new commit tests in the bench
     - +17.9
     - 0
     - +11.0 (``FF``)
     - as R24 (same DEF)
     - as R24 (same DEF)
     - 44,080 core
   * - :doc:`r26_release`
     - ``b66ef7b``
     - release run from a clean checkout beside the lock, ``SIGNOFF FAIL`` (mutants only); lock and record passed; same DEF as R24
     - +17.9
     - 0
     - +11.0 (``FF``)
     - as R24 (same DEF)
     - as R24 (same DEF)
     - 44,080 core
