.. ===========================================================================
.. r05_lanes2_place_route.rst    LANES 2 placement and global route
.. ===========================================================================

r05 Placement and global route at LANES 2
=========================================

This run took the RTL at LANES = 2 (commit "Tests for surviving mutants", before
the handshake restructuring of r06) through synthesis, floorplan, placement and
global route. Against r02 the flow had three changes: the outline was sized from
the measured area at 46% over the L (316.008 x 287.28 um bounding box, notch
158.004 x 143.64 um), the flow's SDC gave scan_en the shift-mode period so that
its tree no longer counts at 833 ps, and the macros kept their planned places.

The stage times on 6 threads were 415 s for synthesis, 222 s for the floorplan
and 1,708 s for placement. Placed timing at SS, ideal clocks::

    worst slack max -72.25
    tns max -718.78
    worst slack min -11.13

The worst path is the write path of the network into the south arm's near
macro: the engine's write select fans out to 34 loads in the network, then the
write mux, then about 250 ps of buffered wire to ``u_buf0_m0`` ``wd_in``, against
the macro's 50 ps setup. This is the write network cycle that the plan budgets
at about 690 ps.

Global route on this placement (4 min 35 s) ended with no overflow on any
layer::

    Layer   Resource   Demand   Usage (%)   Overflow
    M2       1377079   355598     25.82%          0
    M3       1820485   568501     31.23%          0
    M4       1393105   211130     15.16%          0
    M5       1505177   160098     10.64%          0
    M6       1107076    57505      5.19%          0
    M7       1121540     9969      0.89%          0
    Total wirelength: 954999 um

The congestion map (runs/images/congestion_m3.png, layer M3) shows the
expected hot spots: the channels on the pin edges of the west-arm buffer macros
running south into the hub, the channel between the south arm's two buffer
macros, and the channel of the grid banks. None overflows. The notch corner is
busy on M3 but below the channels. Nothing was detailed-routed.

Not checked in this run: clock tree, hold after repair, detailed routing.
