Run 019: lane outline at 53%, top floorplan from the beat data flow
===================================================================

The locked limits gained the outline goals at RTL freeze: a lane die of
22,150 to 22,800 um2 and a top die of at most 273,000 um2. Both levels were
built again from the frozen netlists (RTL unchanged since b5a858e).

Lane
----

The outline lost four rows (63.72 to 62.64 um, die 22,636 um2), which puts
run 018's routed area at 52.9% of the core. The own utilization check now
judges 53% within half a point on both sides, and its failing twin breaks a
copy on each side (54.97% and 48.97% on the lane of run 018, both FAIL).

Run 018 left three sign-off items, each changed at its cause:

- Slew at FF (30 pins at 333 ps). All of them sat on one net, a BUFx10 driving
  87 pins across the lane, whose routed wire came out 23% slower than its
  global-route estimate. The repair constraints now hold nets to 48 pins.
- Hold into a value table's ``wd_in[16]`` (-5.1 ps at FF). The SRAM's 50 ps
  hold check comes from its typical-only view, and sign-off saw the pin 15 ps
  worse than the ECO's listing. SRAM inputs now get 20 ps over the ECO's
  10 ps margin.
- Clock slew at TT (60.7 ps). The threshold voltage ECO swapped leaf drivers
  only over 70 ps at SS; it now swaps them over 60 ps at SS, where the
  requirements ask the tree to meet the limit.

The detailed route ended with no violation (50 minutes, 8 threads, 21 GB).
The routed ECOs then ran in turn::

    vt swap before: worst slack max -38.9, hold -13.7
    vt swap after:  worst slack max +10.1 (1,071 swaps)
    apply_hold: 637 buffers                  [INFO DRT-0199] Number of violations = 0.
    eco_slew: u_row_register.u_output_gate.u_icg_part2/SE 433.6 ps
    eco_slew: g_decoder[2].u_buffer_control.staging_word[29]$_DFF_P_/D 329.2 ps
    eco_slew: u_code_limits.g_layer[0].g_length[11].entry_limit[3]$_DFF_P_/CLK 70.3 ps
    apply_slew: 2 repeaters, 1 stronger leaf drivers
                                             [INFO DRT-0199] Number of violations = 0.

The first sign-off run (before the slew ECO) passed hold and the FF slew, and
found two new misses: the scan enable of the row register's clock gate at
434 ps over 274 um of wire from one BUFx24, and one code limit leaf at 65.0 ps
at TT. ``flow/scripts/eco_slew.tcl`` and ``apply_slew.tcl`` (a step of
``make route-lane``, ``make slew-eco-lane`` alone) put a repeater halfway out
on such a data net and give such a clock leaf the next stronger driver, and
route the touched nets again. The second run passed every check but for the
three rows in ``signoff/pending`` that no longer failed, and the record
check, whose wire length moved 2.0% with the outline. The rows were removed
and the lane recorded again (``signoff run signoff/wde_lane.toml --record``).

The hold listing of this run also wrote the pins that were inside the SRAM
margin but over their own, with no buffer; apply_hold added nothing for them
but routed their 2,334 nets again. The listing now leaves them out, so a
clean rebuild routes fewer nets again and can differ in its last digits.

Top
---

The die is 449.388 x 584.55 um (1.30, 262,690 um2), with a 60 um west column
and channels of 10.176 um. The west column was redrawn from the beat data
flow:

- the 614 stream pins spread over 307 um of the west edge, 0.5 um apart,
  alternating M4 and M6, in the order of their loads after placement without
  pins (run 018: 123 um, 0.2 um a pin);
- the input, skid and ready registers in a stripe 16 um wide behind the pins,
  as tall as the pin span, with the holders, parser and status east of it.

A stripe of 10 um (26% planned) placed, but its post-tree legalization
stopped on an input register; at 16 um the detailed placer stopped at
placement already::

    [ERROR DPL-0017] cannot place instance u_input.head_data\[205\]$_DFFE_PN_.

The stripe held 15 to 30% of cells in every part. On the saved database the
placer, given a wider reach, moved 4,259 of the fence's cells by up to 133 um
towards the fence's ends (HPWL +31%); without the fence it moved them 0.7 um
on average (HPWL +5%). The fence is therefore taken away once global
placement has put the registers behind their pins (``fence_members.tcl``).
The same stop ended an input fence as tall as the pins in run 018a.

Other changes: the grid's M2 to M7 and M6 to M7 connections have a cut pitch
of 0.34 x 0.08 um (V6.S markers of run 018 lay under the M7 straps of the west
column and east strip); the input and skid registers hang on taps of their
own, balanced 40 ps ahead of the other taps (listed as a clock offset for
sign-off); design rules are repaired after the chain order by leaf; spares
are placed from a lattice of the reach outside the fences; timing and
antennas are repaired on the global route again; the scan ports are false
in mode func, with ``make check-scan-paths-top`` showing that they touch
nothing but the chains.

The offset stays at 40 ps because the skid and head registers' enables, from
the holders' busy flags, kept only 65 to 100 ps of setup at placement. The
tree is about 960 ps deep, so the derates cost about 96 ps on a stream input,
and the advance covers less than half of it: the shift-mode hold repair still
put 1,212 buffers on the stream inputs in the stripe's margins.

==================================  ===================  ===================
Figure                              018b / 018           019
==================================  ===================  ===================
Die (um)                            437.4 x 549.99       449.388 x 584.55
Aspect ratio                        1.26                 1.30
Stream pin span                     123 um               307 um
Input region mean density           0.73                 0.18
Hold buffers after the tree         3,247                2,063
Global route overflow               17                   0
Setup at global route (flow)        -123.4 ps            +2.9 ps
Spares (own check, global route)    6.32%, reach fails   5.32%, reach passes
SLVT share (global route)           0.61%                0.50%
==================================  ===================  ===================

``runs/input_region_018.png`` and ``runs/input_region_019.png`` show the west
80 um of both, placed, with cell density and fences
(``make picture-input-region``); the router of run 019 left no overflow to
mark.

Detailed route of the top: the first attempt (10 threads) reached 25,990
violations at half of the first iteration in 13.5 minutes, and was killed by
the kernel for memory (30 GB peak) while a lane route of another build ran
beside it. It was started again alone.
