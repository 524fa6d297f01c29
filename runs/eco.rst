.. ============================================================================
.. eco.rst : post-route ECO on the first routed pass
.. ============================================================================

Post-route ECO on the first routed pass
=======================================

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

4. State at this commit
-----------------------

The third attempt was still in the router's first iteration when this record was written
(5,050 violations at 30% of the first iteration, 38.6 GB). The ECO database has therefore
not been routed to the end, and no sign-off run has read it. Every figure in the README still
comes from the first routed pass of ``runs/routing.rst``.

5. Not checked
--------------

* Whether the third attempt routes clean, and the sign-off figures after the ECO.
* The slew misses in ``u_solve/u_recip``. ``repair_design`` does not see them on the flow's
  parasitics, so the next round must split those nets by their pins, or repair with a larger
  slew margin.
