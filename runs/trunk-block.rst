Clock trunk blockage ECO and trunk-first route
==============================================

Two further attempts at the clock trunk rule, after the guide move and the
held-wire route of ``runs/trunk-diagnosis.rst``. Both keep every other net as
signal wiring, so that the router judges every spacing rule as sign-off does.
Neither reached a clean rule report on a routable layout, so the final layout
takes neither, and the rule stays in ``signoff/pending``. No picture of a
repaired site was drawn, since no site was repaired.

Blockage ECO
------------

``flow/trunk_block.py`` (``make trunk-block``) reads the stray shapes with the
rule report's own function (``trunk_offenders`` in ``scripts/rule_report.py``).
For each shape it places routing obstructions on the stray layer (M2, M3, M4
or M7) in a box round it, with a window left open round every pin in the box:
0.9 um round the trunk net's own pins, so that its via stacks stay inside the
rule's 1 um reach, and 0.2 um round every other cell's pins. It removes the
wiring of the trunk net and of every net whose shapes an obstruction covers on
that layer, and runs the detailed router on the database with every other wire
in place. It then lifts the obstructions, reads the rule report again, and
goes on with larger boxes while shapes are left, the router's violation count
does not rise and a pass removes a shape.

The trial ran on a copy of layout D's ECO database
(``eco/5_5_eco_fast.odb``, which the final layout is made from unchanged),
with 8 threads, on two nets, ``clknet_3_3_0_clk_eng`` and
``clknet_0_clk_ring``, with boxes grown by 1.5 um:

.. code-block:: text

   trunk_block: 148 trunk nets; before: 52 shapes outside M5-M6 and the pin reach on 21 nets
   trunk_block: pass 1: 5 shapes, boxes grown by 1.5 um, 6 obstructions on M2, 6 obstructions on M3, 48 obstructions on M4
   trunk_block: pass 1: wiring removed from 2 trunk nets and 19 other nets (clknet_4_11_0_clk_ring clknet_4_14_0_clk_ring net6020 net8271 net8366 u_capture/_0060_ ...)
   [ERROR DRT-1231] Pin u_corr_bank/g_group\[0\].tap\[1\]$_DFF_P_/SE does not have access point
   trunk_block: no access point on u_corr_bank/g_group\[0\].tap\[1\]$_DFF_P_/SE, net7824 routed again
   [INFO DRT-0199]   Number of violations = 146.
   [INFO DRT-0199]   Number of violations = 61.
   [ERROR DRT-1231] Pin u_ref_store/store_read_data\[59\]$_DFFE_PP_/D does not have access point
   trunk_block: no access point on u_ref_store/store_read_data\[59\]$_DFFE_PP_/D, u_ref_store/_0284_ routed again

The router stopped on pins without an access point on nets that the step had
not touched. ``net7824`` (52 pins, wiring within 135 to 144 um in x and 52 to
63 um in y) and ``u_ref_store/_0284_`` (2 pins, at 156 um, 30 um) lie far from
both boxes, which sit at 151 um, 122 um and 115 um, 113 um. Removing the
net's wiring and routing again, as the routed-block ECO in the flow does,
moved the stop to the next such pin. Between the two stops, the router found
146 violations after its first iteration, where the database had 21 nets
without wiring, and 61 after the second:

.. code-block:: text

   Viol/Layer          M1     M2     M3     V3     V5
   CutSpcTbl            0      0      0      2      1
   EOL                  0      1      4      0      0
   Metal Spacing       23     36      7      0      0
   Recheck              0     15      7      0      0
   Short                0     13     19      0      0
   eolKeepOut           0      6     12      0      0

Each iteration swept the whole die (9 to 10 minutes at 8 threads, 25 GB). The
same stops and the same 146 violations came back in three starts: with the
pin access catalog cleared first, as the held-wire route needs, with it kept,
and with the fill cells taken out for the route. The run was stopped in its
third start, because it was not converging.

A control run on the same database, with nothing blocked and no wiring
removed, stopped on the same pin of ``net7824``. Started again with only that
net's wiring removed, its first iteration found 79 violations (metal spacing 26
on M1 and 41 on M2, shorts 3 on M2 and 4 on M3, five others on M3), and it was
stopped there:

.. code-block:: text

   [ERROR DRT-1231] Pin u_corr_bank/g_group\[0\].tap\[1\]$_DFF_P_/SE does not have access point
   [INFO DRT-0199]   Number of violations = 79.
   [INFO DRT-0267] cpu time = 01:16:51, elapsed time = 00:10:33, memory = 22912.53 (MB), peak = 24816.41 (MB)

So the incremental router does not serve on this database. It derives pin
access again, finds no access point for some pins of the routed wiring, and
reads violations into wiring that sign-off passes (routing and DRC PASS on
layout D). The step is kept as ``make trunk-block`` for this record and is not
in the final chain.

Trunk first
-----------

``flow/trunk_first.py`` tries the other order on layout D's global-routed
database (``base/5_1_grt.odb``). It sets every other signal net aside with its
guides, blocks M2-M4 outside a 0.9 um window round each trunk pin and closes
M7, and routes the 148 trunk nets alone. It then lifts the obstructions,
gives the other nets their guides back and routes every net without wiring
round the trunk's wiring, which stays signal wiring.

It ran with 5 threads for the trunk and 6 for the rest. The first start
crashed in the router's write-back of access points
(``dbITerm::setAccessPoint``), as the held-wire route had, so the pin access
catalog is cleared before the trunk route:

.. code-block:: text

   trunk_first: 148 trunk nets to route first, 70966 other nets set aside
   trunk_first: 4438 pin windows of 0.9 um, 22721 obstructions a layer on M2 M3 M4, M7 closed
   trunk_first: trunk alone: 0 routing violations, 12 shapes outside the rule, 1036 s
   trunk_first: all nets: 0 routing violations, the router changed 24 of 148 trunk nets' wiring, 64 shapes outside the rule on 20 nets, 3131 s
   trunk_first:   clknet_0_clk_ring: M3 at (154.152, 115.779)-(154.170, 117.144) um
   trunk_first:   delaynet_0_clk_bb: M2 at (128.412, 11.718)-(130.518, 11.736) um

Alone, the trunk routed clean with 12 shapes left outside the rule. When
every other net was routed round it, the router's repair ripped up and
routed again 24 trunk nets, and ended clean with 64 shapes on 20 nets, more
than the 52 on 21 nets of the plain route of the same placement. The
blockage ECO that was to mend such nets is the step above, which the router
does not serve.

.. list-table::
   :header-rows: 1

   * - Layout D, placement of layout D
     - Shapes outside the rule
     - Nets
     - Router violations
   * - Plain route (the flow)
     - 52
     - 21
     - 0
   * - Held-wire route of the trunk (``runs/trunk-diagnosis.rst``)
     - 16
     - 4
     - 0 in the router, 28 spacing markers at sign-off
   * - Blockage ECO, 2 nets
     - not reached
     - not reached
     - 146, then 61, stopped
   * - Trunk first, trunk alone
     - 12
     - not counted
     - 0
   * - Trunk first, every net
     - 64
     - 20
     - 0

What was not run
----------------

The blockage ECO was not run on all 52 shapes, and never to a database that
the sign-off command judged. The trunk-first route was not taken through the
ECO, the final stage or sign-off.
