.. ===========================================================================
.. r27_notch_row.rst    Synthesis across the hierarchy and the notch's row
.. ===========================================================================

r27 Synthesis across the hierarchy and the row under the notch
==============================================================

r24's sign-off left two classes open whose causes lie before placement:
slew at SS on 48 pins of constant nets (electrical), and a static drop of
3.45% on VSS along the row edge under the notch's south edge (ir). r27
carries one fix for each into the flow and checks each at the stage that it
changes: synthesis and floorplan. It has not been placed, routed or signed
off in this record, so neither sign-off class is closed by it.

Build folder /var/cache/rupa/r27, from the commit that adds this record;
synthesis 214 s, floorplan 108 s on 12 threads (times.txt).

Constant logic: synthesis across the kept hierarchy
---------------------------------------------------

Cause (runs/r26_constant_logic.rst): with every module kept in synthesis,
a constant at a module's port is a tie cell outside it, and the logic inside
is mapped as if the port could switch. r24's netlist held 6,502 cells whose
outputs the timer holds constant, 6,187 in u_power's squarers; their nets
never switch, so the resizer's slew repair leaves them alone, and 48 of
their pins failed slew at SS after routing.

Fix: ``SYNTH_OPT_HIER = 1`` in flow/config.mk, which passes Yosys's
``-hieropt`` to ORFS's synthesis, so that constants are carried across the
ports of kept modules.

=================================  ==============  ==============
Synthesis                          r24 (36963b4)   r27
=================================  ==============  ==============
Mapped cells (synth_stat.txt)      109,229         100,802
Cells with constant outputs (r26)  6,502           333 (r26 trial)
=================================  ==============  ==============

r27's mapped count equals r26's trial with the same setting. The constant
cells were not counted again on r27's netlist. Placement, the scan chains,
timing, and sign-off's rtl, equiv and gatesim groups have not yet run on
this netlist: rtl and equiv read the final database as well
(``files.odb``), and stopped on its absence when tried on the synthesized
netlist alone.

The row under the notch's south edge
------------------------------------

Cause (r24's sign-off, ir group, and its routed database): the core is an
L, and the row whose top lies on the notch's south edge (y 142.29 to
142.56 um) ran east past the inner corner (x 156.924 um). The grid's
followpins rail on that row's top edge lies on the core's edge there, and
pdngen drops it east of x 156.9 um; the M5 VSS straps then end at the last
VSS rail below (y 142.14 um). Cells in that row drew their VSS current along
their own M1 rail from the inner corner: 46 instances between x 155 and
170 um lay above 2%, the worst 3.45% (24.2 mV) at rupa_sram_clock_2.

Fix: flow/rows.tcl, sourced before tap cells (PRE_TAPCELL_TCL), shortens
that row to end at the inner corner and removes its parts east of it. Its
log on r27::

    rows.tcl: row ROW_523_w_w (1.08 to 278.208 um at y 142.29 um) now ends at the inner corner, x 156.924 um, with 2886 sites
    rows.tcl: row ROW_523_e (298.242 to 314.928 um at y 142.29 um) lies east of the inner corner and is removed
    rows.tcl: row ROW_523_w_e (283.23 to 293.166 um at y 142.29 um) lies east of the inner corner and is removed

The row lost is 158 um x 0.27 um, 42.7 um2 of the L's 68,087 um2.

r27's floorplan database, read in OpenROAD (supply wires east of
x 157 um between y 141.4 and 143 um):

==========================  ================================  ==========================
Net                         M1 and M2 rails (y, um)           Top of M5 straps (y, um)
==========================  ================================  ==========================
VDD                         141.75, 142.29                    142.313 to 142.521 (30)
VSS                         141.48, 142.02                    142.137 (30)
==========================  ================================  ==========================

The row now topmost east of the inner corner (y 142.02 to 142.29 um) has
its VSS rail at 142.02 um and its VDD rail at 142.29 um, each crossed by
its net's straps; no row lies under an unfed rail. The rails stop where
the macros' rows are cut (x 260.4 to 283.2 um and east of 293.2 um), as on
every row beside a macro.

The hook stops the flow on a wrong input: sourced again on r27's
floorplan database, whose row is already cut, it ends with "rows.tcl: no
row ends on the notch's south edge east of the inner corner", and with a
four-number CORE_AREA it ends with "CORE_AREA has 4 numbers, expected the
six corners of the L".

Whether the drop passes is for sign-off's ir group on a routed database;
r24's VDD drop was 1.30%, and r22, which placed no cell of weight in that
row, passed.

What is open
------------

Both fixes wait for a full run from an empty build folder through
`make signoff`: the slew pins and the VSS drop stay in signoff/pending
until then, with r24's figures.
