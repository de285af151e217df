High-fanout slew at placement
=============================

On layouts B and C the extracted parasitics showed 50 slew misses on one net,
``u_report/net6936``. A BUFx10 drives 112 select pins of the report FIFO's
read mux (NAND2 and OA211 pairs in a 13 x 13 um patch under the north edge),
and the far pins saw up to 387 ps against the 320 ps limit. The ECO had to
split the net after routing. This record finds why placement's repair did
not see it and fixes that stage.

Cause
-----

Placement's ``repair_design`` judges slew on the placement estimate, with the
platform's average wire resistance and a 20 % margin. The flow set no fan-out
limit, so a net stays whole as long as the estimate stays inside 256 ps.
Timing layout C's placed database on that estimate and its pre-ECO routed
database on the flow's extracted parasitics (``base/6_final.spef``) gives,
for the 372 nets of 40 loads or more:

.. list-table::
   :header-rows: 1

   * - Loads
     - Nets
     - Routed / estimated slew, mean
     - Worst ratio
     - Worst routed slew (ps)
   * - 40 to 47
     - 119
     - 1.17
     - 1.76
     - 271
   * - 48 to 63
     - 203
     - 1.18
     - 1.71
     - 256
   * - 64 to 79
     - 44
     - 1.31
     - 1.77
     - 265
   * - 80 and more
     - 5
     - 1.75
     - 2.73
     - 387

The estimate's error grows with the fan-out, and the read select is the worst
case of the widest class: 142 ps estimated at placement, 387 ps routed
(``u_report/place6937``, BUFx10, 97 fF estimated). Its extracted network has
301 resistors adding up to 8.9 kohm, which the estimate's single average
resistance per micron does not reach.

The worst setup path of layout C, ``m_rpt_tready`` to
``u_report/m_rpt_tdata[35]``, is a separate path: the port's input budget
into the FIFO's pop enable, with +14.0 ps at SS. It does not pass through
the select net.

Fix
---

``flow/place_fanout.tcl`` sets a fan-out limit of 64 ahead of placement's
repair (``PRE_RESIZE_TCL``), which splits every net of the two classes where
the estimate is worst. The limit lives in the placement session only, so the
sign-off constraints are unchanged. The ECO keeps its slew step as a
backstop.

.. list-table::
   :header-rows: 1

   * - Placement repair
     - Layout C (no limit)
     - Clean-checkout layout (limit 64)
   * - Fan-out violations repaired
     - none checked
     - 38 nets, 91 buffers in 60 nets (with 22 slew repairs)
   * - ECO slew misses at SS on the extracted layout
     - 50, all on ``u_report/net6936``
     - 0 (the ECO had nothing to repair)

The figures of the second column come from the placement log of the
clean-checkout build (``3_4_place_resized.log``: RSZ-0035 "Found 38 fanout
violations", RSZ-0038 "Inserted 91 buffers in 60 nets").
