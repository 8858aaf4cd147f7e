=====================================
Run record: L-shaped outline
=====================================

1. Question
===========

The slice is an L: a 3,020 x 2,440 um core box with a 1,208 x 1,098 um notch
at its southwest corner and a 10 um margin to the die. The fallback was a
rectangle with the notch under a hard placement blockage and routing
obstructions on every layer. A polygon die was tried first.

2. What was run
===============

The router's ``initialize_floorplan`` was given both outlines as six-point
polygons (die coordinates, um):

.. code-block:: text

   -die_area  {0 1098 1208 1098 1208 0 3040 0 3040 2460 0 2460}
   -core_area {10 1108 1218 1108 1218 10 3030 10 3030 2450 10 2450}

It accepted them with one warning and built rows only inside the L:

.. code-block:: text

   [WARNING IFP-1003] Core polygon bounding box lower left (10.000, 10.000) snapped to (10.120, 10.880).
   L-shaped core: box 3019.4 x 2437.1 um, notch 1208.0 x 1098.0 um, rows 6031335 um2

The DEF keeps the polygon (``DIEAREA ( 0 1098000 ) ( 0 2460000 ) ( 3040000
2460000 ) ( 3040000 0 ) ( 1208000 0 ) ( 1208000 1098000 ) ;``), and OpenROAD
26Q2 reads it back for the floorplan check and the picture. The router also
puts a hard placement blockage over the notch by itself.

3. Findings
===========

The polygon die serves, so the fallback is not used. Two details shape the
scripts:

* ``getCoreAreaPolygon`` returns only the core's bounding box, so the
  scripts find the reentrant corner on the die polygon and move it in by the
  margin.
* The router returns polygon points as x y pairs, and OpenROAD as a vector of
  point objects, so the check script accepts both.

The table compares the drawn L with what the router built.

.. list-table::
   :header-rows: 1

   * - Figure
     - Drawn
     - Built
   * - Core area (um2)
     - 6,042,416
     - 6,031,335 in rows
   * - Core box (um)
     - 3,020 x 2,440
     - 3,019.4 x 2,437.1
   * - Notch (um)
     - 1,208 x 1,098
     - 1,208.0 x 1,098.0

4. Not checked
==============

Routing on the notch faces and sign-off's placement and routing checks on a
polygon die have not run yet. The global route of the placed design
(``make congestion``) is the first router step that crosses the notch faces.
