Clock trunk keep-out route
==========================

A fourth attempt at the clock trunk rule, after the guide move and the
held-wire route (``runs/trunk-diagnosis.rst``) and the blockage ECO and the
trunk-first route (``runs/trunk-block.rst``). The blockage ECO put routing
obstructions round each stray trunk shape and routed only the nets that had
lost their wiring, on the routed database; the incremental router then
stopped on pins without an access point on nets that it had not touched. The
sign-off command's notes on closing (``signoff help closing``, section
"asap7, at 20,000 cells and more") report the same stop on a routed block,
and that routing every net again from its kept guides served there. This
attempt does that: the obstructions go into the detailed route of the routing
stage itself, from the global route's guides, so that every net is routed
once, against the obstructions, and every wire stays signal wiring that the
router judges by every rule.

Method
------

``flow/trunk_keepout.txt`` lists keep-out sites: a layer, a box, the trunk
net whose shape the box was drawn round, and the pass that added it.
``flow/trunk_keepout.py sites`` adds a site for each trunk shape outside the
rule on a routed database, with the rule report's own function
(``trunk_offenders`` in ``scripts/rule_report.py``): on the shape's layer (the
blockable layers of a via, so M4 for an M4-M5 via), the shape's box grown by
1.5 um on M4 and M7 and by 0.6 um on M2 and M3. A shape that lies in a site
already grows that site instead. ``flow/trunk_keepout.py plan`` turns the
sites into obstruction rectangles for the placement of the global-routed
database, each site less an access window round every pin in it, and
``flow/route_keepout.tcl`` places them before ``detailed_route``;
``flow/route_keepout_lift.tcl`` takes them off before the database is
written. Each pass is a full detailed route of release 1.1's placement
(``5_1_grt.odb`` of the release 1.1 build, ``runs/release-signoff.rst``) with
8 threads, the flow's setting, and the sites of the pass before.

Passes
------

Pass 1 started from the 52 shapes of release 1.1 (23 sites, each 1.5 um
round its shapes) and left a window round every pin on every blocked layer:
0.9 um round each trunk pin, 0.2 um round any other. The route ended clean in
46 minutes, but the rule report still found 44 shapes on 17 nets, most at the
same places as before. The obstructions covered only 0 to 17 % of the sites'
area, 1 to 3 % on most M4 sites: the cells' pins lie closer together than
two windows, so the windows left the sites open.

.. code-block:: text

   trunk_keepout: 23 sites give 413 obstructions (34 on M2, 6 on M3, 373 on M4)
   [INFO DRT-0199]   Number of violations = 0.
   trunk_keepout: 5_2_route.odb: 44 shapes outside M5-M6 and the pin reach on 17 of 148 trunk nets

Pass 2 kept the 23 sites, added the 6 new ones of pass 1, and gave other pins
a window on M2 only (and on M3 where M2 was blocked too), since a cell's pin
reaches M2 by its via from M1 and its net can leave the site on M2 or M3.
The M4 sites were now 46 to 100 % blocked. But the router held at 80, 74 and
then 60 violations after its fourth to sixth iterations, all inside the M2 and M3 sites of
``clknet_0_clk_ring`` and ``clknet_6_52__leaf_clk_eng`` (shorts and spacing
between signal nets whose pins those sites closed in), and the run was
stopped there, since it was not converging.

Pass 3 cut the M2 and M3 sites to 0.6 um round their shapes, and the window
round a pin of the site's own trunk net from 0.9 to 0.45 um: that leaves
room for the via stack, and keeps every window under half the rule's 1 um
reach, so that a link between two pins of the net can no longer run from
window to window. Other trunk nets' pins kept 0.4 um.

.. code-block:: text

   trunk_keepout: 29 sites give 213 obstructions (15 on M2, 18 on M3, 180 on M4)
   [INFO DRT-0199]   Number of violations = 0.
   trunk_keepout: 5_2_route.odb: 32 shapes outside M5-M6 and the pin reach on 7 of 148 trunk nets

The route took 51 minutes and ended clean. 12 of the 17 nets were mended.
Of the 7 left, three (``clknet_3_3_0_clk_eng``, ``clknet_1_0_0_clk_bb_regs``,
``clknet_4_6_0_clk_bb_regs``) had moved their M4 hops up to M7, at the same
places; ``clknet_0_clk_ring`` still linked its loads on M2 and M3, one track
over, through the windows that its M2 site left on M3; the M2 link of
``clknet_6_4__leaf_clk_eng``, which had first appeared in pass 1, was
unchanged, since an M2 site keeps a window round every pin;
``clknet_6_45__leaf_clk_eng`` had a new hop just outside its site; and
``clknet_2_1_0_clk_eng``, clean on release 1.1, had a pair of new jogs.

Pass 4 blocked M7 wherever M4 was blocked and the other way round, took the
other pins' windows off M3 (an M3 site is small enough for their nets to
leave on M2), and left an M2 site open where it lies under an M3 site, since
a pin under both could reach neither layer:

.. code-block:: text

   trunk_keepout: M2 site of clknet_0_clk_ring at (149.136, 121.254) um left open under an M3 site
   trunk_keepout: 37 sites give 284 obstructions (18 on M2, 18 on M3, 217 on M4, 31 on M7)
   [INFO DRT-0199]   Number of violations = 0.
   trunk_keepout: 5_2_route.odb: 13 shapes outside M5-M6 and the pin reach on 3 of 148 trunk nets

The route took 51 minutes and ended clean. The M7 hops and the link of
``clknet_0_clk_ring`` were gone. Left were the M2 link of
``clknet_6_4__leaf_clk_eng`` and the M4 hops of ``clknet_2_1_0_clk_eng`` and
``clknet_1_0_0_clk_bb_regs``, which had moved along their M5 runs to just
outside the sites: each is a pair of one-track jogs round an obstacle on the
run's track, and a site on one jog moves the jog to the site's edge.

Pass 5 tried to close the jogs by joining the sites of one net on one layer
that lay within 2 um of each other into one box round them, and cut the
other pins' windows on M2 from 0.2 to 0.1 um for the M2 link. The joined M4
sites of ``clknet_1_0_0_clk_bb_regs`` (3.4 x 13.1 um) and
``clknet_4_6_0_clk_bb_regs`` (6.4 x 6.9 um) closed M4 to the signal nets
over a wide area, and the router converged slowly: 29,139 violations after
the first iteration against 27,706 in pass 4, then 3,406, 2,327, 314, 187,
164, 148 and 98, with 162 of the 164 markers of the sixth iteration inside
those two sites.

The route ended clean after 58 minutes:

.. code-block:: text

   trunk_keepout: M2 site of clknet_0_clk_ring at (149.136, 121.254) um left open under an M3 site
   trunk_keepout: 29 sites give 734 obstructions (468 on M2, 18 on M3, 225 on M4, 23 on M7)
   [INFO DRT-0199]   Number of violations = 0.
   trunk_keepout: 5_2_route.odb: 7 shapes outside M5-M6 and the pin reach on 2 of 148 trunk nets
   trunk_keepout:   clknet_2_1_0_clk_eng: M4 at (103.584, 77.808)-(103.704, 77.832) um
   trunk_keepout:   clknet_2_1_0_clk_eng: M4 at (103.584, 67.488)-(103.704, 67.512) um
   trunk_keepout:   clknet_6_4__leaf_clk_eng: M2 at (30.312, 76.014)-(31.374, 76.032) um

``clknet_1_0_0_clk_bb_regs`` was mended. The two jogs of
``clknet_2_1_0_clk_eng`` moved once more to just outside its joined site
(67.62 to 77.70 um in y). These jogs first appeared in pass 3, at the two
edges of the site of ``clknet_6_23__leaf_clk_eng``, which the run crosses:
the signal nets that a site keeps off M4 may cross it on M5, so that the
trunk run gives up its M5 track inside the site; but pass 6 below, with the
site moved off the run, still left a jog on it.
The M2 link of ``clknet_6_4__leaf_clk_eng`` (1.06 um between two loads in one
row) stayed at the same place in every pass, because an M2 site must leave a
window round every pin, and the link runs through them.

Pass 7 kept pass 5's sites with two changes drawn by hand. The M4 site of
``clknet_2_1_0_clk_eng`` now covers the net's whole M5 run, from its pin's
window to its M6 via (102.084 to 105.204 um in x, 62.4 to 82.0 um in y), so
that no jog of the run can move to a site's edge. And a new kind of site, a
fence, closes M2 between the own-pin windows of the two abutted loads of
``clknet_6_4__leaf_clk_eng`` (``clkbuf_leaf_140_clk_eng`` and
``clkload118``), 30.822 to 30.888 um in x and 75.860 to 76.150 um in y: a
fence is blocked as drawn, with no window, since no other pin needs that
area for its access (``flow/trunk_keepout.py``, the eighth field
``fence``). The route ran as the flow's routing stage, in one clean
``make signoff`` of the commit that took the keep-out into the flow
(``runs/release-1.2.rst``), with 8 threads, and took 103 minutes. Its
violations after each iteration were 29,683, 3,434, 2,399, 519, 261, 217,
187, 138, 86, 12, 11, 11 and 0.

.. code-block:: text

   trunk_keepout: M2 site of clknet_0_clk_ring at (149.136, 121.254) um left open under an M3 site
   trunk_keepout: fence of clknet_6_4__leaf_clk_eng on M2 at (30.822, 75.860)-(30.888, 76.150) um blocked as drawn
   trunk_keepout: 30 sites give 755 obstructions (469 on M2, 18 on M3, 245 on M4, 23 on M7)
   Clock trunk keep-out: 755 obstructions lifted
   [INFO DRT-0199]   Number of violations = 0.
   rule_report:   clknet_6_4__leaf_clk_eng: M4 at (30.309, 76.080)-(31.377, 76.104) um
   rule_report: FAIL        a: clock trunk wire on M5-M6 only, apart from pin access: 148 trunk nets, 1 shapes outside M5-M6 and the 1 um pin reach on 1 nets

The jogs of ``clknet_2_1_0_clk_eng`` were gone. The fence closed the M2 link
of ``clknet_6_4__leaf_clk_eng``, and the router joined the two loads on M4
instead, one layer up, through the same gap: an M4 wire from the via stack
of ``clkbuf_leaf_140_clk_eng`` (x 30.321 um) over the via down from the
net's M5 run (x 30.492 um) to the stack of ``clkload118`` (x 31.365 um),
which the driver ``clkbuf_6_4__f_clk_eng``, abutted on the other side,
reaches on M2. That wire carries the driver's current to the M5 run, and it
lies within the 1 um reach of neither pin as a whole. A fence on M3 and M4
as well would need another full route of 103 minutes, and the router could
move the link again, so the last shape was mended by an edit of the routed
wiring instead.

Trunk wire edit
---------------

``flow/trunk_edit.py`` edits a net's routed wiring as ``flow/trunk_edits.txt``
lists it, each line a routing statement of the net as DEF writes it (a
segment, a via or a patch) to remove or to add. For
``clknet_6_4__leaf_clk_eng`` it takes off the M4 link from x 30.492 to 31.365
um and the stack of ``clkload118`` above M2 (its M2-M3 and M3-M4 vias, the M3
stub and its patch), and starts the driver's M6 wire, which runs east from the
driver's own via stack at x 32.172 um on the track at y 76.688 um, at x
30.492 um instead, over a new M5-M6 via on the run. ``clkload118`` keeps its
M2 access from the driver's pin, within the driver's reach;
``clkbuf_leaf_140_clk_eng`` keeps its 0.17 um M4 stub to the run's M4-M5 via.
The driver now reaches the run on M5 and M6. The M6 track was free from x
30.0 to 32.6 um, as were the tracks on either side, and the supply's M5
stripes at x 31.56 and 31.75 um lie below the new M6 wire, where the grid
has no M6 shape.

The step fails unless every statement to remove is in the net's routing
exactly once, writes the net's wire again from the edited statements,
compares the net's routing in a DEF of the edited database with them, checks
that a wire touches every pin of the net, and runs the detailed router's
design rule checker (``drt::check_drc``) in a box 2 um round the edits before
and after the edit; either must find no marker. It runs in the flow's routing
stage, after the detailed route and fill, on ``5_route.odb`` (its input kept
as ``5_route_unedited.odb``). On the route of pass 7:

.. code-block:: text

   trunk_edit: clknet_6_4__leaf_clk_eng: 119 routing statements, 6 removed, 3 added
   trunk_edit: design rule checker before the edit: 0 markers in (28.321, 74.092)-(37.964, 78.688) um
   trunk_edit: clknet_6_4__leaf_clk_eng: wire written again, 116 statements, every pin touched
   trunk_edit: design rule checker after the edit: 0 markers
   rule_report: PASS        a: clock trunk wire on M5-M6 only, apart from pin access: 148 trunk nets, 0 shapes outside M5-M6 and the 1 um pin reach on 0 nets
   rule_report PASS: 4 items

The checker was seen to fail once on a bad edit: the same edits with an M5
wire added across the supply's VSS stripe (``M5 ( 31620 76200 ) ( * 76688
)``) stopped the step, and no database was written:

.. code-block:: text

   trunk_edit: design rule checker after the edit: 1 markers
   violation type: Short
   	srcs: net:clknet_6_4__leaf_clk_eng net:VSS
   	bbox = (31.6080, 76.1880) - (31.6320, 76.7000) on Layer M5
   trunk_edit: ERROR: the edit breaks a design rule

The edits are written for this route: another placement or thread count
routes differently, and the step then stops at its first check. Should the
ECO ever repair a cell, it routes every net again from its guide, with the
keep-out but without the edit, and the link could come back; the rule report
on the final database would show it. On this layout the ECO repairs nothing
at SS or FF, so the edited wiring reaches the final layout unchanged.

.. figure:: trunk-edit-link-before.png

   ``clknet_6_4__leaf_clk_eng`` on the keep-out route of pass 7: the M4 link
   between the stacks of ``clkbuf_leaf_140_clk_eng`` (left) and
   ``clkload118``.

.. figure:: trunk-edit-link-after.png

   The same site after the edit: the M6 wire runs on from the driver to the
   M5 run, and only the 0.17 um M4 stub to the run's via is left.

Sign-off of the keep-out layouts
--------------------------------

The route of pass 3, and then that of pass 4, was taken through the rest of
the flow in a copy of the release 1.1 build folder: fill, the final stage,
the ECO (nothing to repair at SS or FF on either), the port skew step, the
final stage of the ECO, ``signoff run``, ``make check-own`` and
``make handoff``, as ``make signoff`` runs them, continued from the routed
database (``make signoff -o .../5_route.odb``), with 6 threads for pass 3 and
4 for pass 4. The sign-off command ran from a copy of the project outside the
project folder, so the lock was not compared.

Both gave SIGNOFF PASS (28 passed; lock, frozen, antenna, rebuilt, levels and
faults not applicable), with routing and DRC passed:

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Release 1.1 (52 shapes)
     - Keep-out pass 3 (32 shapes)
     - Keep-out pass 4 (13 shapes)
   * - Setup, func, SS / TT / FF (ps)
     - +13.0 / +134.5 / +197.7
     - +10.8 / +134.8 / +198.1
     - +10.8 / +134.9 / +198.0
   * - Hold, SS / TT / FF (ps)
     - +26.5 / +12.4 / +4.9
     - +25.7 / +11.1 / +3.5
     - +26.6 / +11.8 / +4.3
   * - Router violations, DRC
     - 0, 0
     - 0, 0
     - 0, 0
   * - Clock skew, port skew (ps)
     - 54.5, 38.5
     - 55.2, 38.8
     - 55.3, 38.8
   * - Wire length (um), vias
     - 429,985, 712,985
     - 430,531, 716,976
     - 430,652, 717,397
   * - Power, IR drop
     - 90.1 mW, 1.075 %
     - 90.1 mW, 1.075 %
     - 90.1 mW, 1.075 %

The worst setup path at SS (``m_rpt_tready`` into ``u_report``, a port
path) lost 2.2 ps against release 1.1 (the flow's own timer read +3.3 ps on
both keep-out layouts against +5.0), and the ECO found nothing to repair. The
keep-out adds 0.2 % of wire and 0.6 % of vias. The cells are the
same 70,881, since only wiring changed.

``make check-own`` on the pass 4 layout passed every check but the rule
report, which failed on item a alone (13 shapes on 3 nets): utilization
52.18 %, SLVT 0.49 %, clk_bb skew 66.0 / 52.3 / 44.9 ps at SS / TT / FF, scan
shift, floorplan (36 items) and four-state simulation. The hand-off checks
passed too (LEF 8 items, Liberty 22 items, worst +0.0002 ps). Its
``make signoff`` exited with status 2, from the rule report, after 83 minutes
from the routed database.

The route of pass 5 was taken through fill, the final stage, the ECO (nothing
to repair at SS or FF), the port skew step and the final stage of the ECO in
the same way, with 8 threads, and then through
``signoff run --only routing,drc,lvs,slack,corners,parasitics,electrical``
alone, for lack of time: SIGNOFF PARTIAL with those 7 checks passed, setup
+10.8 / +135.0 / +198.1 ps and hold +26.7 / +12.5 / +4.9 ps at SS / TT / FF,
0 router violations, DRC 0 (42,654 stock markers), 430,787 um of wire and
717,442 vias. The rule report on its final database gave the route's 7
shapes on 2 nets. The rest of the sign-off command, the own checks and the
hand-off were not run on it.

Pictures
--------

Two sites of release 1.1 on the route of pass 5, drawn by
``flow/trunk_sites_images.tcl`` with the net highlighted and the signal nets
hidden: the link of ``clknet_0_clk_ring``, whose five loads were joined on M2
and M3 and now each climb to M5 over their own pin, and the M4 escape of
``clknet_6_23__leaf_clk_eng``, whose pin now climbs to M5 within reach.

.. figure:: trunk-keepout-link-before.png

   ``clknet_0_clk_ring`` on release 1.1.

.. figure:: trunk-keepout-link-after.png

   ``clknet_0_clk_ring`` on the keep-out route of pass 5.

.. figure:: trunk-keepout-escape-before.png

   ``clknet_6_23__leaf_clk_eng`` on release 1.1.

.. figure:: trunk-keepout-escape-after.png

   ``clknet_6_23__leaf_clk_eng`` on the keep-out route of pass 5.

Summary
-------

.. list-table::
   :header-rows: 1

   * - Route of release 1.1's placement
     - Sites, obstructions
     - Shapes outside the rule
     - Nets
     - Router violations
     - Minutes
   * - Release 1.1 (the flow)
     - none
     - 52
     - 17
     - 0
     - 42
   * - Keep-out pass 1
     - 23, 413
     - 44
     - 17
     - 0
     - 46
   * - Keep-out pass 2
     - 29, 241
     - not reached
     - not reached
     - 74, then 60, stopped
     - about 50
   * - Keep-out pass 3
     - 29, 213
     - 32
     - 7
     - 0
     - 51
   * - Keep-out pass 4
     - 37, 284
     - 13
     - 3
     - 0
     - 51
   * - Keep-out pass 5
     - 29, 734
     - 7
     - 2
     - 0
     - 58
   * - Keep-out pass 6
     - 28, 722
     - 10
     - 3
     - 0
     - 57
   * - Keep-out pass 7 (the flow's routing stage)
     - 30, 755
     - 1
     - 1
     - 0
     - 103
   * - Pass 7 and the trunk wire edit (the flow)
     - 30, 755
     - 0
     - 0
     - 0 (and 0 markers of the router's checker round the edit)
     - 103, and 1 for the edit

Passes 3 to 5 ran beside other runs on the machine, so their times are
longer than the flow's 42 minutes alone. Pass 7 ran alone, on a later
machine, where the route's first two iterations took about 22 minutes each.

How the sites file was made, and what was not run
-------------------------------------------------

The sites of ``flow/trunk_keepout.txt`` were written by
``flow/trunk_keepout.py sites`` after each pass, with three changes by hand
between passes: pass 2 took the 23 sites of pass 1 unchanged, without the
growth that pass 1's shapes had asked for, since pass 1's sites had barely
been blocked; pass 3 cut the M2 and M3 sites from 1.5 to 0.6 um round their
shapes; and pass 4 set the M3 site of ``clknet_0_clk_ring`` to the box round
its pass 1 site and its pass 3 shape at 0.6 um, in place of the script's
growth to 1.2 um. The script's own rules changed between passes as told
above. Pass 7's two changes were drawn by hand: the M4 site of
``clknet_2_1_0_clk_eng`` over its whole run, and the fence. The committed
script is that of pass 7, and ``flow/trunk_keepout.py plan`` with the
committed sites gave 755 obstructions (469 on M2, 18 on M3, 245 on M4, 23 on
M7) on release 1.1's global route and on that of the clean build of pass 7,
whose flow up to the global route is release 1.1's.

Passes 1 to 6 ran the flow's routing stage (``do-5_2_route`` with the
keep-out hooks and 8 threads) from a script outside the repository on a copy
of the release 1.1 build folder. Pass 7 is the flow's own routing stage: the
keep-out route and then the trunk wire edit run in ``make route``, so the
former ``make trunk-keepout`` target is gone.

The sign-off runs of passes 3 to 5 continued copied build folders from the
routed database rather than building from a clean checkout, and compared no
lock. Pass 7 was built by one clean ``make signoff``, and its edited layout
by ``make eco`` continued on a copy of that build after the edit
(``runs/release-1.2.rst``). A sixth pass (57 minutes, not committed) took the
sites of ``clknet_2_1_0_clk_eng`` off and moved the west edge of the site of
``clknet_6_23__leaf_clk_eng`` from 103.524 to 104.0 um, off that run. It
ended with 0 router violations and 10 shapes on 3 nets: the run of
``clknet_2_1_0_clk_eng`` still jogged on M4, now at 72.9 to 73.0 um inside
the old site's span, so the jog is not made by the site alone, and
``clknet_4_0_0_clk_bb_regs`` gained a 2.2 um M4 escape. An M2 site cannot
close the link of ``clknet_6_4__leaf_clk_eng`` while it keeps every pin's
window open, which is why pass 7 drew a fence.
