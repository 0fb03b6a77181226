R04 first whole sign-off run
============================

The whole sign-off command (``signoff run signoff/natal_cnr.toml -j 4 --record``) ran on the configuration of commit ``0eef0b8`` and the layout of R03 (RTL ``13b02c6``, flow ``6e05234``), in both modes at ``SS_aged``, ``TT`` and ``FF``. It took 58 minutes and ended in ``SIGNOFF FAIL`` with 26 checks passed and two failed: crossings and drc.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 52 s
   PASS  size         2 of 2 items passed, 58 s
   PASS  design       14 of 14 items passed, 59 s
   PASS  structure    7 of 7 items passed, 75 s
   PASS  grid         7 of 7 items passed, 95 s
   PASS  equiv        6 of 6 items passed, 217 s
   FAIL  crossings    2 of 3 items passed, 275 s
   PASS  lvs          7 of 7 items passed, 395 s
   PASS  parasitics   3 of 3 items passed, 1003 s
   PASS  electrical   19 of 19 items passed, 1004 s
   PASS  slack        36 of 36 items passed, 1005 s
   PASS  corners      13 of 13 items passed, 1006 s
   PASS  rtl          7 of 7 items passed, 1135 s
   PASS  constrained  19 of 19 items passed, 1413 s
   PASS  clocks       16 of 16 items passed, 1414 s
   PASS  exceptions   3 of 3 items passed, 1414 s
   PASS  sdc          23 of 23 items passed, 1414 s
   PASS  routing      6 of 6 items passed, 1434 s
   PASS  bench        16 of 16 items passed, 1574 s
   PASS  coverage     3 of 3 items passed, 1574 s
   PASS  macros       11 of 11 items passed, 1830 s
   PASS  power        4 of 4 items passed, 1892 s
   PASS  ir           2 of 2 items passed, 2159 s
   PASS  gatesim      24 of 24 items passed, 3008 s
   FAIL  drc          3 of 4 items passed, 3324 s
   PASS  mutants      2 of 2 items passed, 3492 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL natal_cnr (not signed off): 26 passed; failed: crossings, drc

crossings failed because the configuration listed only the reset crossing:

.. code-block:: text

   fail unlisted/func: 56 crossings with no [[crossing]] entry: u_config.commit_ack_q (pix_clk)
   to u_config.u_ack_sync.meta_q (ring_clk), u_config.commit_clear_q (ring_clk) to
   u_config.clear_errors_q (pix_clk), u_config.commit_req_q (ring_clk) to
   u_config.u_req_sync.meta_q (pix_clk) and 13 more.

The commit, frame-count and status levels were listed as synchronizers, and the staging-to-shadow copy and the frame count as qualified data (commit ``ac72ade``). ``--only crossings`` then passed 3 of 3 items on the same layout.

drc failed on one rule that stock blocks do not break:

.. code-block:: text

   fail rule/M7.W.2: 3199 of 'Max. horizontal width of M7 : 640nm' at (18.16, 151.47) in natal_cnr,
   (13.16, 151.74) in natal_cnr, (18.16, 152.01) in natal_cnr and 3196 more; stock blocks have none
   note: the deck ran on 98 of the die's 486 windows; --seed draws others

The markers stand 5 um apart in x and one row apart in y, at every rail under every M9 strap. Each rail's via stack from M2 to M9 takes the strap's width of 1.0 um on every layer between, which makes its M7 pad wider than the 640 nm that M7 allows. The straps were narrowed to 0.6 um (commit ``d3a9969``). Routing closed again with no violation, and the flow's extracted timing moved from +46.2 to +49.6 ps of setup and from +4.1 to +1.4 ps of hold at ``FF``.

.. list-table:: Main figures of this run
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst of ``func`` and ``shift`` at all corners
     - +20.4 ps (``func``, ``SS_aged``)
   * - hold slack, worst
     - +9.3 ps (``FF``)
   * - clock skew, port skew, clock slew at ``TT``
     - 10.1 ps, 4.1 ps, 25.8 ps
   * - power on the workload (``TT``)
     - 113.8 mW, of which 93.0 mW is the macros' stated 2.5 mW and 2.0 mW
   * - static IR drop
     - 1.94% (13.6 mV)
   * - synthesized cells, placed cells, utilization
     - 75,584; 120,261; 61.7%
   * - latency, throughput
     - 12 cycles, 1000 pixels per 1000 cycles
   * - mutants caught
     - 28 of 30 and 19 of 20 (control)
   * - DRC windows checked
     - 98 of 486 (the deck samples windows on a die of this size)
