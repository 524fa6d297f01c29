.. ============================================================================
.. check_floorplan_negative.rst : floorplan check on a database before macro placement
.. ============================================================================

Floorplan check on a bad input
==============================

1. What was run
---------------

``scripts/check_floorplan.tcl`` was pointed at the database written by the first
floorplan step (``2_1_floorplan.odb`` of the first placement), before macro placement,
taps, the grid, placement and scan stitching:

::

    UHURU_ODB=build/flow/results/asap7/uhuru_sync/base_old/2_1_floorplan.odb \
        flow/run.sh check FLOW_VARIANT=base_old

2. Result
---------

The check exited with a non-zero status. Its first lines were:

::

    FAIL  densest 20 um window 4552.0% of its free area (limit 60%)
    FAIL  pair 0 orientation A R0 (pins east), B R0 (pins west)
    FAIL  pair 0 channel -16.720 um (12 um), rows aligned
    FAIL  pair 0 flush with the core's north edge
    FAIL  pair 0 placement status NONE
    FAIL  SRAMs 255.87 um clear of the core's east edge (about 8)
    FAIL  no cell within the 2 um SRAM halo (1065504 found)

The same script passed all its items on the placed database of that run
(``runs/first_placement.rst``). A misplaced supply strap on a reserved M7 track was
also seen to fail it (``runs/m7_reserved_grid.rst``).

3. Frozen outline, release 2.0
------------------------------

From 2.0 on, utilisation is reported and not bounded, and the frozen outline of
``flow/die_area.mk`` is the check. A copy of the script was run from a scratch folder on
the placed database of the first 2.0 pass, once beside a ``flow/die_area.mk`` whose die is one
0.192 um track wider and once with no ``flow/die_area.mk``. Both runs failed (exit 2,
``check_floorplan: 1 failed``)::

    FAIL  die 0.000 0.000 274.752 172.800 equals the frozen outline (0.000 0.000 274.944 172.800)
    FAIL  die 0.000 0.000 274.752 172.800: no frozen outline in .../flow/die_area.mk

The committed script on the same database passes (``check_floorplan: 0 failed``, utilisation
48.1%).
