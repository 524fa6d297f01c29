.. ============================================================================
.. eco.rst : post-route ECO on the first routed pass
.. ============================================================================

Post-route ECO on the first routed pass
=======================================

The timing ECO stage of this record (``flow/eco.tcl``, ``flow/eco_route.tcl``, ``make eco``)
was removed from the flow after release 1.0: no later pass needed it, and its route never
finished (section 4). The functional ECO of release 1.1 has its own stage (``flow/eco1.tcl``,
``flow/eco1_route.tcl``, ``make eco1``; ``runs/eco1.rst``). The script names below are those
of the commit that ran them.

1. What was run
---------------

``flow/run.sh eco`` at eight threads on ``base/6_final.odb`` and ``base/6_final.spef`` of
``runs/routing.rst``, then the final report and GDS of the variant ``eco``. ``flow/eco.tcl``
makes the edits on the extracted parasitics and writes ``eco/5_eco_grt.odb``.
``flow/eco_route.tcl`` then routes it in a session of its own and places the fill.

2. Edits
--------

The table below lists the edits, with the tool's own figures.

=================================  ==========================================================
Edit                               Result
=================================  ==========================================================
``axi_clk`` root chain             +56.3 ps from ``core_clk`` at SS, 26.3 ps a stage: 2 of
                                   13 stages removed
Port buffers                       ``BUFx2`` at ``scan_in[6]`` and ``scan_out[0,1,3,4,5,6]``
Slew (``repair_design``)           2 violations found, 1 buffer
Setup (``repair_timing``)          3 endpoints, 19 cells resized, worst +6.5 ps after repair
Hold (``repair_timing``)           237 endpoints, 244 hold buffers
Cells changed                      428, and 6,670 cells within 1 um of them
Nets routed again                  10,447
=================================  ==========================================================

``repair_design`` found only 2 of the slew misses that sign-off reports, because it reads
the flow's SPEF, and sign-off's own extraction gives those nets more load. The misses sit on
the seed-table address nets in ``u_solve/u_recip`` (``BUFx10`` driving about 84 pins).

3. Routing attempts
-------------------

The first two attempts stopped in the router's first iteration with

::

    [ERROR DRT-1231] Pin u_track\[1\]/phase_seed_q\[10\]$_DFF_P_/SE does not have access point

on a net that the ECO had not touched. In the first attempt only the nets of changed cells were
routed again. In the second, the nets of every cell within 1 um of a changed cell were
routed again too, and it failed in the same way. The pin's cell lies next to the ``scan_en``
tree buffer ``scan_enable_0``. In the third attempt every new or resized cell was padded by
one site before legalisation, so that no new cell abuts an old one, and the routing went on
in a session of its own.

4. Result
---------

The third attempt stopped in the same way, 17 min 37 s into the first iteration, at 50% of it
(5,050 violations, 39.6 GB; ``logs/.../base/6_uhuru_eco_route.log`` of that run):

::

    [ERROR DRT-1231] Pin u_track\[1\]/phase_seed_q\[10\]$_DFF_P_/SE does not have access point

The pin's cell, its neighbours within 3 um and its ``SE`` net are the same in the routed
database and in ``eco/5_eco_grt.odb``, and the net kept its wire (read from both databases
with a short ``openroad`` script). The router stopped on a net that it had ripped up itself, not
on one that the ECO changed. The ECO database was never routed, and no sign-off run read it.

5. Changes for the next round
-----------------------------

``flow/eco.tcl`` now:

* destroys every signal net's wire by default (``UHURU_ECO_REROUTE=all``), so the router
  starts from the guides; ``near`` keeps the behaviour above;
* locks every unchanged cell during legalisation, so that only new and resized cells move;
* splits every net with a slew miss on the routed SPEF behind ``BUFx4`` buffers of at most
  16 loads, grouped along x. Read in ``openroad`` with the FF Liberty views, the flow's own
  ``6_final.spef`` of this pass shows the same 47 slew misses as sign-off at FF (``u_solve/u_recip/place10032``, a ``BUFx10`` with 84 loads:
  16.7 ps at the driver, 383.9 ps at the farthest load); ``repair_design`` does not repair
  them, since it estimates the wires of the nets that it works on.

``flow/eco_route.tcl`` routes on the flow's layers (M2 to M7) and repairs antennas up to three
times.

The second pass (``runs/routing.rst``) also takes the first round's findings into the flow
itself: buffers at the scan ports at stitching, the ``axi_clk`` chain cut by the 56.3 ps that
routing added, larger setup, hold and slew margins, and a fanout limit of 40 in the flow mode.
