Clock trunk shapes outside M5-M6
================================

Layout C (flow of commit e4cd994, RTL of e0eca29) fails item a of the rule
report. The requirement routes every clock trunk net on M5 and M6, apart from
the via stacks that reach its pins. ``scripts/rule_report.py`` on
``results/asap7/murter_rrm/eco/6_final.odb`` gives:

.. code-block:: text

   rule_report: trunk wire on M2 outside the rule: 1.7 um
   rule_report: trunk wire on M3 outside the rule: 7.5 um
   rule_report: trunk wire on M4 outside the rule: 10.3 um
   rule_report: trunk wire on M7 outside the rule: 1.5 um
   rule_report: trunk vias M3-M4 outside the rule: 3
   rule_report: trunk vias M4-M5 outside the rule: 19
   rule_report: trunk vias M6-M7 outside the rule: 8
   rule_report: FAIL        a: clock trunk wire on M5-M6 only, apart from pin access: 148 trunk nets, 53 shapes outside M5-M6 and the 1 um pin reach on 18 nets

The pre-ECO routed database (``base/5_route.odb``) has 37 such shapes on 13
nets. 13 of the 19 pins that lead to a shape on layout C also lead to one
there, so the sites follow the placement and are not noise of one route.

Method
------

``make trunk-sites`` runs the diagnosis on the final database in
``build/flow/results/asap7/murter_rrm/eco/`` (``RECORDS_ODB`` changes it) and
writes its output into ``build/records/trunk/``. ``scripts/trunk_sites.py``
imports the rule report's own classes and functions, walks the same 148 trunk
nets, lists every shape, and fails unless its count equals the rule report's.
For each shape it takes the nearest pin of the net (instance, master, pin
layer, driver or load) and tests what lies at that point: the M5 and M6 supply
pairs (gap from the pin to the pair, and to the nearest strap edge), the
supply via arrays, the M7 reservation blockages and supply lines, the SRAMs
and their 1 um halo, the padding sites next to cells with five or more signal
pins, other nets' pins within 0.5 um, the net's own route guides at the shape,
and the routed wire count per gcell (0.57 um tiles).
``scripts/trunk_tracks.py`` counts the free M5 tracks over the pins, and
``scripts/trunk_groups.py`` sorts the shapes by cause and writes the full
per-shape table (``trunk_groups.txt``). ``make trunk-images`` then draws one
picture of each group's largest piece into the same folder.

The grouping joins each net's shapes off M5-M6, its pin-access shapes
included, into connected pieces. A piece with an M7 shape is an M7 hop. A
piece that touches two or more pins of the net is a load-to-load link, and one
that touches one pin, or lies within 1.6 um of one, is an escape past 1 um.
Every other piece is an M4 hop.

Cause
-----

Every shape is a short piece of routing that the detailed router placed on a
layer next to M5-M6 because it cost the same as the trunk layers. No fixed
obstacle explains them:

- No shape lies within 2.08 um of an SRAM, so no shape is in a halo or a macro
  channel.
- The M7 hops sit on free tracks next to a reserved one, as every M7 shape
  must. None is on or blocked by a reservation.
- Padding sites are empty of cells, not of routing. The 9 shapes over a
  padding site are not held there by it.
- The producing pins have a median of 22 free M5 tracks out of 22 over them,
  against 21 out of 22 for every other load pin. M5 and M6 are nearly empty
  around the sites (a median of 0.05 and 0.02 routed segments per track in
  the 3 x 3 gcells).
- 52 of the 53 shapes lie where the net has no guide on that layer (for a via,
  on both of its layers). At all 19 producing pins the guides hold an M1-M5
  via stack in the gcell that touches the pin.

The router takes the M5-M6 range only as a guide, and a guide only steers its
cost. ``set_routing_layers -clock`` reaches the global router alone, and the
detailed router has no per-net layer range (OpenROAD issue "Make
set_routing_layers command control both grt and drt"). A track change, a join
between two nearby loads, or a climb a little away from the pin is therefore
as cheap on M3, M4 or M7 as on M5-M6, and the router takes it where the
result happens to win.

The shapes fall into four groups:

.. list-table::
   :header-rows: 1

   * - Group
     - Shapes
     - Nets
     - Wire (um)
     - Vias
     - Where it arises
   * - M7 hop: an M6 wire changes track through M6-M7-M6
     - 12
     - 4
     - M7 1.54
     - 8 M6-M7
     - detailed route
   * - M4 hop: an M5 or M6 run moves sideways through M5-M4-M5
     - 12
     - 3
     - M4 3.94
     - 8 M4-M5
     - detailed route
   * - Load-to-load link: two loads of one net joined below M5
     - 12
     - 6
     - M2 1.71, M3 6.36, M4 2.94
     - 2 M3-M4, 2 M4-M5
     - detailed route
   * - Escape past 1 um: the pin climbs to M5 1.0 to 1.6 um away
     - 17
     - 6
     - M3 1.17, M4 3.38
     - 1 M3-M4, 9 M4-M5
     - detailed route
   * - Total
     - 53
     - 18
     - M2 1.71, M3 7.53, M4 10.26, M7 1.54
     - 30
     -

The groups of layout C were sorted by hand. On layout C's database the
script's rule gives the same M7 and M4 hops, 13 shapes on 5 nets as links and
16 on 6 nets as escapes. It counts the four shapes where ``clkbuf_leaf_58``
escapes as part of the link that they join, because they form one piece, and
the M5-M4-M5 jog of ``clknet_6_21__leaf_clk_eng`` 0.97 um from a pin as an
escape.

``clknet_6_10__leaf_clk_eng`` is in two groups (``clkbuf_leaf_57`` and
``clkbuf_leaf_58`` are joined on M3-M4, and ``clkbuf_leaf_58`` also escapes
on its own). Every pin involved is the input or output pin (M1) of a
BUFx12_ASAP7_75t_L, apart from ``clkload120`` (INVx4_ASAP7_75t_SL).

The M7 hops are vertical jogs of an M6 wire by 2 to 14 M6 tracks (0.13 to
0.90 um). The normal jog would go down to M5. At two sites
(``clknet_4_4_0_clk_bb_regs``, ``clknet_6_22__leaf_clk_eng``) the jog sits
0.07 and 0.23 um from an M5 supply pair, so an M5 jog there would crowd the
strap and its M2-M5 via stack. At the ``clknet_0_clk_ring`` site M5 carries
0.75 routed segments per track around the jog, the most of any site. At the
``clknet_1_0_0_clk_bb_regs`` site no local obstacle was found. The M4 hops
are the same move one layer down. Their M4 pieces pass 0 to 0.23 um from an
M5 supply pair at two of the three sites, while M6 above them carries at most
0.13 routed segments per track.

.. figure:: trunk-site-m7-hop.png

   M7 hop of ``clknet_4_4_0_clk_bb_regs`` beside an M5 supply pair (the net
   is highlighted, signal nets are hidden).

.. figure:: trunk-site-m4-hop.png

   M4 hop of ``clknet_3_1_0_clk_eng`` under an M5 supply pair, with M6 free.

.. figure:: trunk-site-link.png

   ``clkbuf_leaf_57`` and ``clkbuf_leaf_58`` of ``clknet_6_10__leaf_clk_eng``
   joined on M3 and M4.

Strap shadow
------------

A cell is in the shadow of the grid when one of its trunk pins lies within
1 um in x of an M5 pair's full span, or within 1 um in y of an M6 pair's span.

.. list-table::
   :header-rows: 1

   * - Cells with a pin on
     - Cells
     - In shadow
     - In shadow, with a shape
     - Outside, with a shape
   * - every trunk net
     - 994
     - 730 (73 %)
     - 15 (2.1 %)
     - 4 of 264 (1.5 %)
   * - the 18 failing nets
     - 179
     - 128 (72 %)
     - 15
     - 4 of 51
   * - the 130 clean nets
     - 841
     - 623 (74 %)
     - 0
     - 0 of 218

A cell can sit on two trunk nets, so the last two rows add up to more than
994. Pins directly under a pair give the same picture: 213 of 994 cells, 5 of
them with a shape. With a 5.4 um pitch, a 0.312 um M5 pair and a 0.672 um M6
pair, a pin placed at random lies in the 1 um shadow with a probability of
about 71 %. Shadow alone does not predict the misses, because the clean nets
carry the same share of shadowed cells and produced nothing.

Layout D
--------

On layout D (``runs/clean-signoff.rst``, step 3) ``make trunk-sites`` ran in
31 s and found the rule report's shapes:

.. code-block:: text

   rule_report: FAIL        a: clock trunk wire on M5-M6 only, apart from pin access: 148 trunk nets, 52 shapes outside M5-M6 and the 1 um pin reach on 21 nets
   trunk_sites [    13 s]: 52 shapes outside the rule on 21 nets

.. list-table::
   :header-rows: 1

   * - Group
     - Shapes
     - Nets
     - Wire (um)
     - Vias
   * - M7 hop
     - 3
     - 1
     - M7 0.35
     - 2 M6-M7
   * - M4 hop
     - 15
     - 4
     - M4 0.98
     - 10 M4-M5
   * - Load-to-load link
     - 7
     - 5
     - M2 2.74, M3 5.62, M4 4.15
     - none
   * - Escape past 1 um
     - 27
     - 11
     - M4 12.62
     - 15 M4-M5
   * - Total
     - 52
     - 21
     - M2 2.74, M3 5.62, M4 17.75, M7 0.35
     - 27

No net is in two groups. Escapes make up half of layout D's shapes, against a
third of layout C's, and M7 is down to one hop (``clknet_6_38__leaf_clk_eng``).
The largest link is ``clknet_0_clk_ring``, which joins five loads on M2 and M3.
The nearest pin of every shape belongs to a BUFx12_ASAP7_75t_L, apart from
``clkload117`` (INVx4_ASAP7_75t_SL).

The fixed obstacles give the same picture as on layout C. No shape lies within
3.06 um of an SRAM, no M7 shape is on a reservation, and 10 shapes lie over a
padding site. 47 of the 52 shapes lie outside the net's guides (a via unless
both its layers have one), and the guides of all 26 producing pins hold an
M1-M5 via stack over the pin. The producing pins have a median of 21.5 free M5
tracks out of 22 over them, against 21 for every other load pin, and M5 and
M6 carry a median of 0.10 and 0.09 routed segments per track in the 3 x 3
gcells round a shape. In the strap shadow lie 735 of the 991 trunk cells
(74 %). 20 of them lead to a shape, and 6 of the 256 outside it.

Fix
---

All four groups arise in the detailed route, of the base flow and of the ECO
alike. They support a step after ``detailed_route``, and not a change to the
placement, the padding or the power grid. Only 4 of the 19 producing cells
lie outside the shadow, about the share of any trunk cell, so moving cells out
of the strap columns would not remove the cause, and the grid has no share in
the links or the escapes. More guide work is not supported either, since the
shapes already lie outside their guides. Widening the 1 um pin reach of the
check would pass the escapes and some links, but it is no fix, because the
requirement allows via stacks only.

``flow/route_trunks.py`` is that step. It holds every other signal net as
special wiring (its wire detached and kept, its guides set aside), blocks M2
to M4 outside a 0.6 um window round each trunk pin and closes M7, routes the
148 trunk nets alone and puts the held wiring back unchanged. The first
version crashed in the router's write-back (``dbITerm::setAccessPoint``)
until the whole pin access catalog was wiped first.

Result
------

On the clean-checkout layout (``runs/clean-signoff.rst``, step 1) the step
routed the trunk in 23 minutes to 0 violations, and the rule report fell from
52 shapes on 21 nets (the same layout without the step, which is the final
layout D) to 16 shapes on 4 nets:

.. code-block:: text

   rule_report: trunk wire on M3 outside the rule: 1.3 um
   rule_report: trunk wire on M4 outside the rule: 1.1 um
   rule_report: trunk vias M4-M5 outside the rule: 10
   rule_report: FAIL  a: clock trunk wire on M5-M6 only, apart from pin access:
                148 trunk nets, 16 shapes outside M5-M6 and the 1 um pin reach on 4 nets

M7 was gone. The shapes left are M4 hops inside the open window of another
trunk net's pin: ``clknet_5_26_0_clk_eng`` hops at (154.0, 94.6) um in the
window of ``clkbuf_leaf_304_clk_eng/A``, a pin of ``clknet_6_52__leaf_clk_eng``.
A second pass that routes each such net again with only its own windows open
was written (b37d18f) but not run to its end.

Sign-off then failed the layout on routing and DRC (``runs/clean-signoff.rst``,
step 2): 22 routing markers (corner spacing on M3 and M4, end-of-line keep-out
on M2 to M4, end-of-line spacing on M3 and M4) and 6 M3.S.6 corner-to-corner
markers, each between a rerouted trunk wire and a held wire. The router judges
special wiring by fewer rules than signal wiring, so the held wires did not
stand for the real ones. The final layout therefore does not take the step,
and ``make trunk-route`` builds it beside the ECO for this record only.

The trunk rule stays open, with the figures of the final layout in
``signoff/pending``. Layout D's 52 shapes fall into the same four groups as
layout C's (section Layout D). No picture was drawn of the trunk step's
result. A fix that would hold the other wires as signal wiring
needs a router that routes a chosen set of nets and keeps the rest, which
this OpenROAD's ``detailed_route`` does not offer.

What was run
------------

The rule report and the diagnosis script ran on layout C, the script also on
``base/5_route.odb``, and layout C's shapes were grouped by hand.
``make trunk-sites`` ran on layout D, and its scripts also on layout C's
database to compare their grouping with the hand grouping. The pictures in
this record were drawn with ``openroad -gui`` on layout C. ``make
trunk-images`` drew one picture of each of layout D's groups in 5 s, into the
build folder only. The trunk step ran on layout C's ECO database (to 0 violations before the
write-back crash was fixed) and on the clean-checkout layout. The gcell counts
are routed wire segments per track, not the global router's capacity. The M7
jog at ``clknet_1_0_0_clk_bb_regs`` and the router's reason for each M4 hop
were not explained beyond equal cost.
