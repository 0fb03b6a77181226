R18 layout of release 1.2, placement repair
============================================

The RTL of release 1.2 adds the valid-bit clears of the recovery fix (``ac3f27c``, and ``965732c`` for R1.2-D). Synthesis of ``ac3f27c`` gave 52,784 cells against 52,129. The flow of release 1.1 (``e8232c1``) laid it out at the same outline and floorplan, and the layout came out with 80,959 placed cells (taps, fill and spares left out), 1.53 times synthesis against 1.36 on R16. ``make cell-growth`` put the difference in the setup repair after placement. It had sized the design to +4.6 ps, with 13 endpoints short of the slack that it keeps in hand for the wires to come, and then buffered the whole design for them:

.. code-block:: text

      Iter   | Removed | Resized | Inserted | ... |    WNS   |    TNS     |  Viol
           0 |       0 |       0 |        0 | ... | -152.507 |   -23136.4 |   732
          1s |       0 |   20039 |        0 | ... |    4.574 |      -34.0 |    13
         2b? |    1414 |   39944 |    14116 | ... |   37.072 |        0.0 |     0
   [INFO RSZ-0040] Inserted 14138 buffers.

On R16 the same step had started from -702 ps on 1,404 endpoints and rebuilt logic with 155 buffers, so the step's outcome depends on where the sizing leaves the design. The layout attempts below were made on the R18 netlist, each judged at the placement or at the end of the flow by its counts and slack. The setup repair's moves were also tried side by side on one placement, each taken back after it was counted.

.. list-table:: Attempts on the R18 netlist (placed cells without taps, fill and spares; setup in the flow at ``SS_aged``)
   :header-rows: 1

   * - Attempt
     - Change
     - Setup repair after placement
     - Placed cells
     - Setup, end of flow
   * - a
     - flow of release 1.1
     - 14,138 buffers
     - 80,959 (1.53)
     - +12.9 ps
   * - b
     - setup repair without buffering
     - 5,392 buffers: the ``b`` row still buffers
     - 74,282 (1.41)
     - +9.2 ps
   * - c1
     - setup repair of the failing paths only
     - none, slack left at -152.5 ps; the repair after the tree then added 13,618 buffers
     - not counted
     - not read
   * - c2
     - b, and 15 ps of setup kept on the global routes
     - 5,392 buffers, and 2,927 on the global routes
     - 76,836 (1.46)
     - +17.8 ps
   * - d
     - b, and 14 ps of setup kept by the ECO
     - as b
     - as b, 13 cells resized by the ECO
     - +14.4 ps
   * - e
     - a lower price of area for speed
     - 14,155 buffers
     - not counted
     - not read
   * - f
     - slack beyond the target given back to area, and 14 ps of setup kept by the ECO
     - 137 buffers; the ``b`` row is taken back
     - 68,799 (1.30)
     - +12.1 ps (func), +14.1 ps (flow)
   * - g
     - f, on the RTL of ``965732c`` (the row start's clear wins, R1.2-D), 52,259 synthesized cells
     - as f
     - **66,518 (1.27)**
     - +6.5 ps (func), +13.7 ps (flow)

Attempt g is the layout of release 1.2. Attempt f was laid out before ``cut_tiny`` found R1.2-D, and its sign-off groups below were run on it too. The setup repair of both is a hook of its own (``tools/place_repair.tcl``), and ``tools/README.rst`` gives the repair's table with and without it. The ECO keeps 14 ps of setup, the 4 ps by which the flow's extraction can read an endpoint better than the sign-off's and the 10 ps that release 1.2 asks at sign-off. On attempt f it resized 14 cells to take the flow's +8.7 ps to +14.1 ps, and on attempt g it resized 33 and added 7 buffers to take +2.9 ps to +13.7 ps. The flow's own timing of the functional constraints reads some paths worse than the sign-off does (+6.5 ps against +18.9 ps on attempt g). Hold is still repaired with 6 ps before routing and 11 ps in the ECO.

.. list-table:: Cells added to synthesis by stage, R18 attempts f and g (``make cell-growth``)
   :header-rows: 1

   * - Stage
     - f, added
     - g, added
   * - floorplan (ties)
     - 186
     - 368
   * - global placement (port buffers, scan-enable tree, spare cells, ties)
     - 2,844
     - 2,604
   * - placement repair (design repair, setup repair)
     - 11,811
     - 9,803
   * - clock tree, with its repair and hold buffers
     - 2,038
     - 2,886
   * - global route, with hold buffers
     - 1,613
     - 1,174
   * - ECO
     - 1
     - 7
   * - placed, without taps, fill and spares
     - 68,799 (1.30 of 52,784)
     - 66,518 (1.27 of 52,259)

Against R16's 70,974 placed cells (1.36) the release layout has 4,456 fewer. The design repair after placement is still the largest addition, as on R16, and the hold buffers come to 2,388 on attempt g (1,770 of them on shift paths and 480 at the macros' pins).

Sign-off groups ``slack``, ``electrical`` and ``clocks`` passed on attempts f and g (``make quick-signoff``):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 450 s
   PASS  slack        36 of 36 items passed, 451 s
   PASS  clocks       16 of 16 items passed, 1180 s

.. list-table:: Quick sign-off, R18 attempts f (``1261ff0``) and g (``965732c``)
   :header-rows: 1

   * - Figure
     - f
     - g
   * - setup, ``func``, ``SS_aged``
     - +18.0 ps
     - +18.9 ps
   * - hold at ``SS_aged`` / ``TT`` / ``FF``
     - +34.7 / +18.1 / +10.7 ps
     - +27.9 / +15.1 / +10.8 ps
   * - clock skew / port skew / clock slew (``TT``)
     - 24.9 / 14.9 / 26.2 ps
     - 17.6 / 7.0 / 24.4 ps

The DEF of attempt g has the MD5 ``2f91dc4b25442fb9fcd089d332488d00``, and global routing left 38 gcell edges over the adjusted capacity, all with free tracks, and detailed routing no violation. The whole sign-off of this layout is R19.

.. image:: img/r18_routed.png
   :width: 600

Not done: attempts c1 and e were stopped at the placement repair's figures, and their layouts were not counted or timed at the end. Global placement was not drawn again with other seeds.
