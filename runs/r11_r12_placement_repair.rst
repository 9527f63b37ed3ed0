.. ===========================================================================
.. r11_r12_placement_repair.rst    Last RTL fixes and setup repair at placement
.. ===========================================================================

r11 and r12 Last RTL fixes and setup repair at placement
========================================================

r11 took the RTL of commit 49537e7 (the grid's clear-done registered at the
ingress, one-hot lag selects) through placement and the clock tree. r12 took
the same RTL and the flow of commit 2579c62, which repairs setup at the slow
corner before detailed placement, through placement only.

Placement
---------

Without repair, the worst placed paths again moved with the placement. They
were now the grid's update_ready into the power stage's queue select, a
multiply-add in the SIG demapper and the network's write selects::

    u_grid/update_ready -> u_power/write_select                    1  -230.7
    u_sig/u_demap/high_in_phase -> u_sig/u_demap/product_sum       8  -143.5
    u_fft/u_network/write_engine -> u_fft/u_buf0_m0/u_macro/wd_in 22  -121.0

The first has seven gates, of which an OR3x1 and an INVx1 each drive about
20 fF with slews of 224 and 359 ps, and take 456 ps between them. Placement's
design repair fixes slew and capacitance limits only and leaves such gates for
timing repair after the tree. In r12 the repair at placement reported::

    [INFO RSZ-0094] Found 120 endpoints with setup violations.
    [INFO RSZ-0099] Repairing 120 out of 120 (100.00%) violating endpoints...
        final |  9 | 86 | 3 | 0 | 7 | -0.0% | 0.438 | 0.0 | 0.0 | 0 | ...
    worst slack max 0.44

It removed 9 buffers, resized 86 gates, inserted 3 buffers and swapped 7
pins. The project's own timing of the placed database (the same script as for
r06 to r11, slow corner alone, placement parasitics, ideal clocks) reads
differently on one path::

    wns max -226.77
    tns max -254.39
    worst slack min 17.35
         1    -226.8  u_grid/update_ready -> u_power/write_select
         1     -11.2  u_fft/u_network/write_engine -> u_fft/u_buf0_m1/u_macro/wd_in
         1      -7.9  u_fft/u_network/write_engine -> u_fft/u_buf0_m0/u_macro/wd_in
         2      -5.2  u_fft/u_network/write_second -> u_fft/u_buf0_m1/u_macro/wd_in

The repair left the OR3x1 and INVx1 of the first path as they were, so the
flow's timing and the project's disagree on that path by about 227 ps. The
cause was not found in this run. Four of the five failing endpoints of the
project's timing lie within 12 ps.

Clock tree (r11)
----------------

All ten SRAM macros led their registers, by 5 to 72 ps. After the tree the
enable of the power stage's clock gate was the worst path (-347 ps before
repair, -52 ps after), as the gate's clock pin arrives 400 ps before the
registers that decided the enable. Hold repair stopped with 110 buffers on a
scan input in the power stage (RSZ-0064, -50.6 ps) that it could not mend.
Commit 3a888dd takes the enable's work term from one free-running register
beside the gate (r13).

Global route (r11) had no overflow. Its repair inserted 655 hold buffers and
mended the scan input, and left two endpoints::

    u_power/u_clock_gate/u_icg/ENA (ICGx1_ASAP7_75t_R)  924.67  948.14  -23.47 (VIOLATED)
    u_sig/u_demap/product_sum[18]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1252.97 1261.53   -8.56 (VIOLATED)

with hold at FF at +6.9 ps. r11 was stopped before detailed routing, which
would not have fitted the machine's memory beside r08's.

The picture runs/images/r11_global_route.png, written by
scripts/layout_image.tcl from r11's global-route database, shows the units
highlighted in their own colours.

Not run on r11 and r12: detailed routing and sign-off.
