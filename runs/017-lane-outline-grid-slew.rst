Run 017: lane rebuilt taller, with vias over the SRAM rows and a slew repair after timing repair
===============================================================================================

The build folder was empty at the start of this run, so the lane was built
again from RTL. Four items of run 012 called for changes before placement:
utilization 54.20% against 53%, spares 1.90% against 2%, seven scan
outputs without a port buffer, and 14 pins over the 320 ps slew limit.
The lane is now eight rows taller (outline 361.368 x 63.72 um, core
359.208 x 60.48 um), spares are placed at 2.6% of the cell area, and the
scan stitch puts a BUFx2 between each chain's last flop and its port.

Two builds were made. The first (017a) had the changes above and repair
aims 20% under the slew and capacitance limits. Its global route showed
scan-enable nets up to 509 ps, left by the setup repair, which removes
buffers after repair_design has run::

    spare_44_flop/SE   320.00  508.96  -188.96 (VIOLATED)
    net13204: 18 spare-flop SE pins from x 2 to 47 um, driven by a BUFx24 at x 113 um

The second (017b) runs repair_design once more after the timing repair at
global route (``flow/scripts/post_global_route.tcl``): 8 nets, 12
buffers.

Supply grid
-----------

An IR probe with OpenROAD's analyze_power_grid on the placed lane of 017a
(typical corner, 0.15 activity, 39.3 mW, fed over the M6 straps) gave a
worst drop of 1.02% on VDD, against an average of 0.02%. Every one of the
worst points lay on the rail at y 45.09 um between x 62 and 72 um, right
above the abutting pair of stream buffer SRAMs::

    u_header_buffer.data[715]   M1  66.717  45.090  0.692826 V
    place7228                   M1  66.204  45.090  0.692838 V

The macro grid kept a halo of 1.0 um around each SRAM, so the rails at
44.82 and 45.09 um, both inside it, got no via to M5 and were fed along
33 um of M1 and M2 from the ends of the macro pair. 017b keeps the halo at
1.0 um at the pin edges and 0.3 um above and below the macros.

Results
-------

The following table compares run 012 with 017b. Sign-off figures are from
``signoff run signoff/wde_lane.toml --record`` on the final database
(``runs/signoff.csv``). Its DRC, LVS, routing, equivalence, gate-level
simulation (20 of 20), coverage, crossings and power checks pass.

======================================  ==============  ==============
Figure                                  012             017b
======================================  ==============  ==============
Outline (um)                            361.368 x 61.56 361.368 x 63.72
Cells routed                            50,737          49,302
Cell area (own check, um2)              7,057.1         7,049.0
Utilization (own check)                 54.20% (fails)  51.84%
Spares (own check)                      1.90% (fails)   2.23%
SLVT share (own check)                  2.91%           2.24%
Setup at SS (flow report)               +8.4 ps         +6.0 ps
Hold (sign-off, worst)                  -0.6 ps, 1 pin  -14.1 ps FF, 35 pins
Slew over 320 ps (sign-off)             14 SS, 31 FF    0 SS, 29 FF (333 ps)
Scan outputs without port buffer        7               0
Clock slew at TT (sign-off)             62.8 ps, 7 pins 60.7 ps, 7 pins
IR drop VDD / VSS (sign-off)            3.76% / 3.09%   0.17% / 0.22%
======================================  ==============  ==============

The hold misses sit on the link FIFO's sideband registers
(u_link_fifo.in_user to g_slot[*].slot_sideband[*]), 35 endpoints at FF
and 4 at TT. A hold ECO on the routed database (``make route-lane
LANE_HOLD_ECO=1``, ``flow/scripts/eco_hold.tcl`` and ``apply_hold.tcl``)
was tried on the routed lane of 017a: it listed 110 pins with less than
5 ps of hold slack at FF, placed 120 BUFx2 cells (largest move 8.1 um),
destroyed the wires of the 68 nets they touched and routed again. The
detailed route reached 0 violations after 25 minutes. The same listing
run on the ECO's database at a margin of 0 ps found no pin left, but its
extraction could not match some pins of the new nets, because buffers and
nets shared one name prefix (hold_eco14148), so that check is not
complete. The nets now get a prefix of their own (hold_eco_net). The ECO
was not applied to 017b, whose sign-off above is without it.

Not done in this run: the top, whose changes (a clock spine fed at mid
height, reset registers fixed beside rst_n, a taller input fence) reached
placement only, and failed legalisation after the tree with the taller
fence, so none of them is committed; flat timing; the top's sign-off.
