.. ===========================================================================
.. r06_registered_handshakes.rst    Placement after the handshake restructuring
.. ===========================================================================

r06 Placement with registered handshakes
========================================

The RTL of commit fff63b6 (ready and admit decisions from registers, port skid
stages, unit reset registers kept apart, grid busy on any queued record) was
taken through synthesis, floorplan and placement by the landing checks on a
clean checkout. The stage times on 6 threads were 350 s, 194 s and 2,288 s.
Synthesis mapped 103,328 cells with the ten macros and 14,728 flip-flops.

The floorplan and scan check reported::

    outline        316.01 x 287.28 um, notch at 158.00, 143.64, L area 68087 um2, aspect 1.100
    utilization    45.4% (cells 15175 um2, macros 15737 um2)
    scan chains    16, 917 to 918 flip-flops, 14680 scan flip-flops
    floorplan check: PASS

The placed database was timed in mode func with placement parasitics and ideal
clocks, before timing repair::

    worst slack max -135.80
    tns max -10637.65
    worst slack min -12.55
    SLVT 0 of 108584

Diagnosis
---------

The failing endpoints fell from 1,032 (r02) to 255. The handshake paths of r02
are gone: the network write path into the near macro now has -17 ps (was -72 in
r05) and the network read path +105 ps. What remains is new: the configuration
unit's write decisions now wait on the ingress's acquisition copy of LIVE and
on its framing state, through the table-packet accept rule, and that decision
fans out to every register write enable of u_config.

==============================================  =========  ==========
Start -> end                                    Endpoints  Worst (ps)
==============================================  =========  ==========
u_ingress copy_control -> u_config registers    73         -136
u_ingress framing_active -> u_config table      9          -67
u_fft fill_begin_ready -> u_ingress admit       3          -41
==============================================  =========  ==========

The first path holds an inverter driving 31 fF with a 248 ps slew, which the
placement's repair left unsized, so part of the miss is the absent timing
repair. The structural fix is to register the accept decision of a configuration
word in u_config (one cycle more on configuration words, which the
specification allows) before it enables the register writes.

Not done in this run: timing repair, clock tree and global route. The target of
the trial netlist (placed WNS within 5% of the period, -42 ps) is not met.
