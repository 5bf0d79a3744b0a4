Run A1-05: corner faults at the spare cells' pins
=================================================

1 Before
--------

Run A1-04 left the A1 lane of run 022 with 3 M2 corner faults and one M2
short in the sign-off routing check, and ``make eco-lane`` stopped with an
error in its second repair pass. Each corner fault lies at a spare cell's
pins. The following table gives them as the database of that pass holds
them, with x and y the gaps between the two corners.

===============  =====================================  =====================================  ====  ====
Cell             Fixed side                             Other side                             x nm  y nm
===============  =====================================  =====================================  ====  ====
``spare_56_mux`` ``net9429``, 5 nm patch on B1's pad    ``eco_invalid_any``, VIA23 pad         3     18
``spare_30_buf`` ``eco_invalid_flag``, patch on A's pad ``eco_invalid_flag_1``, VIA23 pad      3     18
``spare_141``    ``spare_141_low``, patch on            ``eco_invalid_none_01``, VIA23 pad     3     18
                 ``spare_141_mux_inv/A``'s pad
===============  =====================================  =====================================  ====  ====

2 Cause
-------

The router lengthens a VIA12 pad by a patch of 5 nm, a shape of its own
beside the pad. ``corner_check.py`` chose the net to route again by
comparing the shape at the fault with the VIA12 pad of an access point, so
at ``spare_30_buf`` and ``spare_141`` it missed the pad and chose the net
whose side of the fault cannot move. ``lane_route.tcl`` then left out the
blockage, because it lay beside that net's own access point, and the
router drew the same wires again.

At ``spare_56_mux`` the right net was chosen. Its blockage over the patch of
``net9429`` would have been 19 nm in x and 16 nm in y from the pad of
``eco_invalid_any``, clear of it, but every blockage within 36 by 31 nm of
an access point was left out, so the router again put the VIA23 of
``eco_invalid_any`` 3 nm from the patch. The router keeps no corner spacing
to held wires, and only a blockage makes it keep one.

3 Fix
-----

- ``corner_check.py`` counts a corner within 10 nm of a pad of its own net
  as the pad's. On the database of run A1-04's second pass it now routes the
  net on the other side of each fault again, with the blockage over the
  patch::

      corner: M2 spare_141_low at 206164 45720 is 18 nm from eco_invalid_none_01 at 206167 45738
      corner: M2 eco_invalid_any at 201155 45504 is 18 nm from net9429 at 201158 45486
      corner: M2 eco_invalid_flag at 136900 26010 is 18 nm from eco_invalid_flag_1 at 136903 26028

  The faults file names ``eco_invalid_none_01``, ``eco_invalid_any`` and
  ``eco_invalid_flag_1``, where run A1-04 named ``spare_141_low``,
  ``eco_invalid_any`` and ``eco_invalid_flag``.

- ``lane_route.tcl`` leaves out a fault's blockage only where it comes within
  the plain spacing of a routed net's pad in both x and y, measured on the
  VIA12 and VIA23 pads of the access points. The blockages over held line
  ends keep the 100 nm keep-out around access points (see section 4).

4 Runs
------

``make eco-lane-start`` and ``make eco-lane ECO_THREADS=3`` ran twice on a
fresh copy of the final A0 lane of run 022, with ``-o`` on the A0 database.
The first route gave 15 M3 corner faults both times, at the places of run
A1-04's 15, and the first repair pass routed 10 nets again. The first try also
placed the line-end blockages within 100 nm of the access points, as the
record of run A1-04 proposed. The following table gives both tries.

==========  ===========  =================  =========  ===========  ===============================
Try         First route  Pass 1 blockages   Pass 1     Router peak  Pass 1 result
                         (left out)         route
==========  ===========  =================  =========  ===========  ===============================
1           764 s        18,330 (12)        1,139 s    8,405 MB     short ``spare_141_low`` and
                                                                    ``net9276`` on M4, 2 markers
                                                                    against blockages alone
2           568 s        18,080 (262)       545 s      4,955 MB     short ``spare_141_low`` and
                                                                    ``_09468_`` on M4
==========  ===========  =================  =========  ===========  ===============================

Both passes stopped ``make`` on the router's short, as they must::

    violation type: Short
            srcs: net:_09468_ net:spare_141_low
            bbox = (205.3330, 45.4560) - (205.4170, 45.4800) on Layer M4

In the database of try 2, ``spare_141_low`` leaves the pad of
``spare_141_tie/L`` on M2, goes down on M3 and turns to M5 through a VIA34
and VIA45 stack. The M4 part of the stack lies on the M4 track of the held
net ``_09468_``. Try 1 left the same kind of stack 100 nm higher, beside the
same pin. The repair pass keeps the guides of the first route and places
its blockages on M2 and M3 only. A tie net boxed in by blockages inside its
guides would explain the short, and the trial below supports it.
The router's peak of try 1, 8,405 MB, was above the 8 GB budget of the
ECO.

The same pass was then run by hand with the ``lane_route.tcl`` of run A1-04
on a copy of try 2's first route and the same blockage list. It left the
same short at the same place after 619 s, so the change of section 3 to
``lane_route.tcl`` does not cause it.

The pass was run by hand once more on the same first route with the 15
blockages over the faults alone, without the 18,327 over held line ends.
It ended in 363 s with no router marker, and ``corner_check.py`` then found
3 M3 corner faults, all new and each 18 nm from a held line end::

    corner: M3 eco_invalid_any at 201042 45101 is 18 nm from _04748_ at 201060 45101
    corner: 38 nets (37 listed, 1 others changed), 3 corners under 20 nm on M2 M3

The line-end blockages therefore keep the repair from making new faults,
but around the tie net's pins they leave the router no legal way out. A
repair pass that places them only along the wires that it routes again,
and not around every pin of a tie net, is the next step.

The first route of this run differs from that of run A1-04 at
``spare_56_mux``. The committed ``access_points.py`` now keeps the A0
landings of A2 and B1 and gives B2 a point of its own, which moves
``_04749_``, where run A1-04 kept B2's landing and gave A2 and B1 points of
their own. The access step of run A1-04 ran before the last change to that
script was committed, so its record cannot be repeated from the committed
files, and its first repair pass routed ``eco_invalid_flag`` again, where
this run's routes ``eco_invalid_any``.

``make eco-lane-corner-fails`` (98 s, on the A1 lane of run A1-04) still
failed on all three planted faults, as it must, and on that lane it names
the three M2 faults of section 1.

5 Not run
---------

``make eco-lane`` did not end on this lane, so no new A1 database exists,
and the figures of run A1-04 (sign-off routing, DRC on 52 of 259 windows,
equivalence, XOR, gate count) still describe the A1 lane. Neither the
sign-off nor ``make xor-lane`` nor ``make gate-count-lane`` ran in this
run. The new assignment of ``corner_check.py`` has not yet been seen to mend
the three M2 faults in a routed pass, no second repair pass ran, and the
fix of the M4 short is open.
