Layout pictures
===============

The pictures in ``runs/`` are drawn from a database in two steps.
``flow/scripts/picture_dump.py`` reads the database with ``openroad -python``
and writes the boxes of the cells, macros, fences, pins and markers to a text
file under ``build/pictures/``. ``flow/scripts/picture_draw.py`` then draws
that file with KLayout. A lane takes about 10 s and the placed top about
13 s, one thread each.

1. Pictures
-----------

The committed pictures were drawn from the databases below.

============================  ================================================  ===============================================
Picture                       Database                                          Command
============================  ================================================  ===============================================
``runs/lane_placed.png``      ``3_place.odb`` of a lane rebuild with            ``make picture-lane PICTURE_ODB=<copy>``
                              ``make place-lane`` (8 threads), copied to        ``PICTURE=runs/lane_placed.png``
                              ``build/``
``runs/lane_routed_032.png``  ``6_final.odb`` of lane run 032 (the changed      ``make picture-lane``
                              RTL, after its clock route), no markers           ``PICTURE=runs/lane_routed_032.png``
``runs/top_routed_034.png``   ``5_route.odb`` of run 034 after its threshold    ``make picture-top PICTURE_ODB=<copy>``
                              swaps (a copy), with the detailed route's last    ``PICTURE_DRC=<5_route_drc.rpt>``
                              marker report (one marker)                        ``PICTURE=runs/top_routed_034.png``
``runs/top_placed.png``       ``3_place.odb`` of the top in the variant         ``make picture-top FLOW_VARIANT=pictures``
                              ``pictures``, with the congestion report of       ``PICTURE_CONGESTION=<congestion_probe.rpt>``
                              ``make congestion-top`` on it
``runs/top_route_024.png``    ``5_1_grt.odb`` of run 024, with the router's     ``make picture-top PICTURE_ODB=<5_1_grt.odb>``
                              marker report after its second iteration          ``PICTURE_DRC=<5_route_drc.rpt-1.rpt>``
                              (``5_route_drc.rpt-1.rpt``, 3,636 markers)        ``PICTURE=runs/top_route_024.png``
``runs/top_routed.png``       ``6_final.odb`` of run 024 (the routed top with   ``make picture-top PICTURE_ODB=<6_final.odb>``
                              its hold ECO), no markers                         ``PICTURE=runs/top_routed.png``
``runs/top_routed_030.png``   ``6_final.odb`` of run 030 (the top of the        ``make picture-top PICTURE_ODB=<6_final.odb>``
                              sign-off, after the electrical ECO and the flat   ``PICTURE=runs/top_routed_030.png``
                              hold round), no markers                           ``PICTURE_RUN="run 030, routed"``
============================  ================================================  ===============================================

The top of ``runs/top_placed.png`` is not a numbered run. It was synthesized
by the CI against the lane's views from the CI's global placement of the
lane, then taken through ``make floorplan-top``, ``gpl-top``, ``place-top``
and ``congestion-top`` with ``LANE_VIEWS`` set to a copy of those views, two
threads. Its placement ended at +62.2 ps (``repair_place.tcl``), and the
congestion probe reported a total overflow of 1,315 in 744 gcells, 742 of
them in the column just west of the lanes (x = 60 to 70 um, the lanes start
at 70.032 um), almost all horizontal. That probe has no clock tree and other
lane views than run 019, whose global route had no overflow, so the two are
not compared here.

``runs/lane_routed.png`` was drawn from the final database of run 022.

2. Content
----------

Standard cells are coloured by the group of their RTL path. Synthesis
flattens each level and joins the path with dots, so only registers, clock
gates and macros keep it, and the group is its first part (``u_parser``,
``g_decoder[0]``, ``g_east[3]``). Every other cell takes the group that most
of the cells it drives belong to, found level by level back from the
registers, and failing that the group of most of its drivers. A tie makes a
cell shared logic. Up to 16 groups get their own colour, and beyond that the
members of an indexed group share one (``g_east[*]``).

The other items are drawn as follows.

========================  =====================================================
Item                      Drawing
========================  =====================================================
Clock tree cells          black (cells that drive a clock net)
Spare cells               dark grey (``spare_*``)
Shared, unassigned        mid and light grey
Taps and decaps           faint grey
Fill cells, power grid    left out
Macros                    light grey, outlined, labelled with their group and
                          instance (``0 ram`` is the stream buffer of decoder 0,
                          ``0 table`` its value table, ``lane_0`` a lane)
Fences                    blue outlines with the region's name
Pins                      ticks outside their edge, inputs green and outputs
                          red, one label for each bus on each edge
Markers                   heat map in bins of a sixtieth of the die's long side
                          (6 um on the lane, 10 um on the top), in the steps 1,
                          2 to 3, 4 to 9, 10 to 31 and 32 or more
========================  =====================================================

``PICTURE_DRC`` takes the detailed router's report (as ``5_route_drc.rpt``)
or ``database`` for the markers that the router stored under its ``DRC``
category. The power grid's via repair stores its own category (``PDN``,
165 markers in the lane's placement), which is left out. ``PICTURE_CONGESTION``
takes the global router's congestion report, whose bins add up the overflow.
``PICTURE_CELLS=none`` draws a floorplan: macros, fences and the pins that
are placed, with the counts of the unplaced cells and pins printed.

3. Failing inputs
-----------------

Every line of a report must be a violation, sources, comment or box line,
every violation needs its box, every cell, macro and pin must be placed, and
the dump must end with its line count. ``make picture-lane-fails`` and
``make picture-top-fails`` give each step a faulty input and check its error
and that no PNG is written. Both passed on the databases of the two pictures
above, the lane's with four inputs and the top's with five.

=============================================  =========  ===================
Faulty input                                   Error      Level
=============================================  =========  ===================
Missing database                               FLW-1006   lane, top
Floorplan database (cells not placed)          FLW-1010   lane, top
DRC report with an unparsed line               FLW-1004   lane, top
Congestion report with a violation and no box  FLW-1005   top
Dump without its end line                      FLW-1021   lane, top
=============================================  =========  ===================

4. Not checked
--------------

No routed database of either level was drawn, so the DRC heat map was tried
only on inputs made for it: 70 markers written into a copy of the lane's
global placement (drawn from the database and from the report that the
database writes) and 3,000 markers in a report over the top's global
placement. The floorplan mode was tried on the top's ``2_floorplan.odb``.
