.. ============================================================================
.. m7_reserved_grid.rst : M7 straps beside the reserved tracks
.. ============================================================================

M7 straps beside the reserved tracks
====================================

1. What was run
---------------

``flow/run.sh floorplan`` (ORFS floorplan step with ``flow/pdn.tcl`` and
``flow/m7_reserve.tcl``) on the first floorplans, then a scratch
openroad session that read ``2_3_floorplan_tapcell.odb``, drew only the M6 and
M7 straps with ``add_pdn_stripe`` under several ``-offset`` and
``-starts_with`` values, and printed the left edge of each M7 strap modulo the
0.192 um track group.

2. Cause
--------

The reserved tracks 0, 3, 6, ... leave a gap of 0.160 um between their wires.
The kit's M7 allows only the widths of its ``WIDTHTABLE`` (0.032, 0.16, 0.288,
0.416, 0.544 um) and wires on the track grid only (``RIGHTWAYONGRIDONLY``), so
neither the 0.544 um strap of the stock ASAP7 recipe nor any strap wider than
one track fits between two reserved tracks with the 0.032 um spacing.

The first grid placed its M7 straps 0.016 um off the tracks, 0.016 um from
the reserved wires. The scratch session showed why: pdngen's ``-offset`` is
measured to a strap's centre line, not to its edge, and the grid started with
VSS.

Left edges of the first M7 strap of each net, modulo 0.192 um (reserved wire at
0 to 0.032 um, track 1 wire at 0.064 um, track 2 wire at 0.128 um):

==========================================  ===========  ===========
Settings                                    VDD          VSS
==========================================  ===========  ===========
``-offset 0.016``                           0.112        0.048
``-offset 0.016 -snap_to_grid``             0.128        0.064
``-offset 0.048 -starts_with POWER``        0.080        0.144
``-offset 0.032 -starts_with POWER``        0.064        0.128
==========================================  ===========  ===========

3. Fix
------

* M7 straps are single-track wires (0.032 um), VDD on track 1 and VSS on
  track 2 of every tenth three-track group (1.92 um pitch), offset to the
  centre line of track 1 and ``-starts_with POWER``.
* ``scripts/check_floorplan.tcl`` fails on any supply wire whose left edge
  lies within 0.032 um of a group's start, and on any missing reservation.

4. After
--------

The check of the placed full design and ``check_power_grid`` on its
floorplan then read:

::

    PASS  M7 tracks 0, 3, 6, ... reserved over the die (1431 of 1431)
    PASS  no supply wire on a reserved M7 track (0 found)
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

5. Not checked
--------------

* Static drop with these straps: not run. The flow has no set_layer_rc for M8
  and M9 yet, and sign-off's ``ir`` needs the routed database.
* Via spacing of the M6-M7, M7-M8 and M8-M9 arrays under the kit's DRC deck:
  not run before routing.
