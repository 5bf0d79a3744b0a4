Run 036: the top's electrical ECO kept off the M7 straps
========================================================

Run 035 left the top's first electrical round (the 187 shift hold pins and
26 slew nets of its listing, among held wires) with 8 router markers on 5
nets after three marker passes, each at a via stack of the supply grid
under an M7 strap. This run reads those nets and changes the edits
(``flow/wde_top/eco_electrical.tcl``); the router and its passes are run
35's. Each attempt is ``make NUM_CORES=8 eco-electrical-route-top`` from
the swapped database of run 034 and run 035's listing
(``5_7_electrical.txt``), beside the A1 lane's ECO and sign-off (record
A1-17) at 4 threads and, from midnight, CI.

1 What the markers were
-----------------------

Read on run 035's third route (``5_7_electrical_route.odb``) and on the
swapped database:

- ``net4569`` (``wire4570`` under a VSS strap north of lane 3 to
  ``output3087`` south of it) was routed again only because the ECO
  resized ``output3087`` from BUFx2 to BUFx3 in place. Both masters have
  the same A pin, and the net's old V1 landing (153.117, 299.079 um) still
  lies on it. Routed again, the net crossed lane 3 beside the VSS strap at
  x 154.0 um and shorted with the strap and the lane.
- ``shift_hold_net16545``, ``16589`` and ``_14642_``: each hold cell abutted
  a strap (0 nm away), and its net shorted by 2 nm with the M3 of a stack's
  VIA23 at the rail next to the cell.
- ``shift_hold_net16638``: the hold cell of ``u_parser.command[876]/D``, a
  D pin under a VDD strap, stood 0.4 um east of the strap in the row above,
  across a VDD rail whose stack closes M3 there. The routed net of that pin
  had reached it from the row below, across a VSS rail that has no stack
  under a VDD strap. The router left a spacing fault with the stack's M3
  beside the pin.

2 Changes to the edits
----------------------

=====  ==================================================================
Step   Change
=====  ==================================================================
a      a pin of a cell resized in place whose shapes in the new master
       cover the old ones keeps its wires (18 pins); new cells keep
       ``ECO_STRAP_MARGIN`` (1 um) clear of the straps
b      the resized cells are legalised off the straps first and held
       while the new cells are moved out of the margins, so that a cell
       resized in place stays in place; a delay cell for a pin under or
       beside a strap goes to the pin's row beside the margin
c      such a delay cell goes to the driver of a net with no other load
       (53 of the 187 pins lie under or beside a strap)
=====  ==================================================================

Commit ``c9bd324`` holds all three. Attempts 1 and 2 ran with the earlier
steps alone, as uncommitted edits of the same file.

3 Attempts
----------

============  =======================================  ===========================================
Attempt       Edits                                    Router markers
============  =======================================  ===========================================
1             a                                        first route 726, 72, 44, 28, 27; first marker
                                                       pass 9, ``net4569`` still among them, since the
                                                       1-um margin had moved ``output3087`` 0.97 um
                                                       west and its nets were routed again; stopped
2             a, b                                     first route 484, 70, 43, 27, 26 (47 minutes);
                                                       passes 5, 3, 3; the flow stopped (1 h 15 min,
                                                       peak 18.3 GB)
3             a, b, c                                  see section 4
============  =======================================  ===========================================

Attempt 2 kept ``net4569``'s wire and left no marker at a hold cell beside
a strap. Its three last markers::

    Short   _01064_, the SE pin of g_east[7].u_east.east_row[11] (M2)
    Spacing VDD, fanout_51_0_17 (M3, at a stack under a VDD strap)
    Spacing VDD, shift_hold_net16638 (M3, at a stack under a VDD strap)

``_01064_`` is the net of a hold pin in the east port's region, routed
again with all its loads. ``fanout_51_0_17`` is a held scan enable net
that the first marker pass named, and whose pins under a strap the passes
then had to reach again. The hold cell of ``shift_hold_net16638`` was
again placed in the row above the pin, 1.01 um east of the strap: the
legaliser took that row for the location beside the margin.

4 Attempt 3
-----------

With step c (1 h 28 min to the flow's stop, peak 18.4 GB):

=========================  ==========================================================
Route                      Router markers
=========================  ==========================================================
first route                470, 68, 43, 28, 27 (40 minutes)
marker pass 1              2 (13 minutes)
marker pass 2              0 (5 minutes)
corner check 1             53 faults under 20 nm on M2 and M3, none on M4 to M6 (535
                           nets)
corner pass 1              5,972 blockages (4 beside pins); 225 router violations
                           after four iterations, 176 of them against blockages
                           alone and 49 on 33 signal nets (14 minutes)
its marker pass            4, all on ``_07282_`` (11 minutes); the flow stopped
                           ("corner pass 1 left router markers after a marker pass")
=========================  ==========================================================

Step c ended the markers at the straps: after the second marker pass the
hold cells and repeaters were routed with no router marker, ``net4569``
kept its wire, and ``shift_hold_net16638`` went in (its cell in the pin's
own row, west of the strap pair). The corner check then found 53 corner
faults on the 535 routed nets, and the corner pass's 5,972 blockages
crowded the router. The last four
markers are M3 shorts of ``_07282_`` with the VDD stacks under the VDD
strap at x 57.58 to 58.12 um (y 187.1 to 193.1 um), where the marker pass
ran the net along M3 under the strap across three VDD rails.

``make NUM_CORES=8 eco-electrical-repair-top`` then started again from
that database: its three marker passes routed ``_07282_`` alone and each
left the same 4 markers (10 minutes in all), and the flow stopped.

``_07282_`` is not an ECO net. It is the held net from
``u_distributor.g_holder[5].u_holder.lnk_user[16]``'s QN, a flop under the
strap pair at x 56.8 to 58.1 um, to a hold cell and an inverter. Corner
pass 1 left a short between it and ``fanout_18_0_1`` on M3 at (54.9,
182.4) um, so the marker pass after it routed the held net again, and among
held wires the router then found no way out from under the strap, as it
had found none to the pins of run 035's hold cells there. The next change
is therefore in the marker passes: a held net with a pin under a strap
keeps its wires, and the ECO net beside it is routed again instead. It has
not been made.

5 State
-------

The top stands at run 034's swapped database (``5_route.odb``); the
electrical round's databases are set aside under the flow's results
(``5_7_electrical_route.odb``, with the 4 markers). No electrical round has
ended, and ``eco-cone-top``, ``final-top``, ``flat-hold-top``, the own
checks and the sign-off have not run on the current RTL's top.
