.. ===========================================================================
.. r08_first_full_pass.rst    First pass from synthesis to detailed route
.. ===========================================================================

r08 First full pass
===================

The RTL of commit f54732b (registered twiddle lookup, split tone squares,
write selects for each buffer macro) went through every stage of the flow of
commit 1db832c on 8 threads: synthesis, floorplan, placement, clock tree,
global route, detailed route, fill cells, the final views and the GDS. The
clock-tree stage stopped once on a hook variable that was local to ORFS's
procedure, and was run again from the placed database with the hook of commit
fd6ba88. The flow's final report then stopped on the L outline (below), and
the final views were written by flow/final.tcl of commit a5a66d1 and the GDS
streamed by the flow's own GDS step. The figures below come from that run.

Stages
------

The stage times and the figures that each stage reported are listed below.
Slack is in mode func at SS with the flow's parasitics estimate, hold at FF.

==================  ========  ==========================================================
Stage               Time (s)  Figures
==================  ========  ==========================================================
synthesis           383       105,353 cells with the ten macros, 29,305 um2
floorplan           231       L outline, M1 to M9 grid, 16 scan chains after placement
placement           1,948     WNS -258.0 ps, TNS -1.56 ns, 43 endpoints (before repair)
clock tree          1,059     after repair WNS -8.4 ps, TNS -8.8 ps, hold +5.4 ps;
                              7,177 hold buffers
global route        1,671     no overflow (M2 27.6%, M3 33.1%); after repair WNS -1.07
                              ps (2 endpoints), hold +6.2 ps; 687 hold buffers
detailed route      9,477     0 violations after 7 iterations (31,644 after the first),
                              0 antenna violations; 879,789 um of wire, 1,137,606 vias;
                              peak memory 37.5 GB
final and GDS       120       the project's final script (DEF, netlist, SPEF), GDS 172 MB
==================  ========  ==========================================================

Placement
---------

The worst placed path ran from the correlator's condition register across the
ingress to the configuration offer, 13 gates and 90 ps of wire
buffering::

    Startpoint: u_ingress/u_correlator/condition$_DFF_P_
    Endpoint: u_ingress/config_valid$_SDFF_PP0_
         1    9.6  132.5  170.1  834.9 ^ u_ingress/_13959_/Y (AND4x1_ASAP7_75t_L)
                                 -258.0   slack (VIOLATED)

The next was the port's s_axis_tvalid into the ready register (-55 ps). Both
were fixed in the RTL of commit 27051c3 (r10): the condition is registered
again beside the detection control, and s_axis_tvalid selects between two
prepared ready values.

Clock tree
----------

The SRAM clock pins were hung on tree nets chosen by measured arrival. Six of
the ten macros came within 12 ps of their registers or ahead of them, and four
trailed by 48 to 73 ps, which r10 addressed with a buffer for each macro. The
setup skew of the power stage's clock gate was 389 ps: the gate's clock pin
is at the top of its own subtree (192 ps) and the enable's registers at the
leaves (575 ps).

Detailed route
--------------

The detailed router needed 50 minutes and 35 GB for its first iteration and
left 31,644 violations, most of them on M2 (9,681 end-of-line keep-outs,
6,939 rechecks, 2,939 shorts)::

    Viol/Layer          M1     M2     V2     M3     V3     M4
    EOL                  0   1646      0    303      0    110
    Metal Spacing      112    722      0   1505      0    100
    Recheck             44   6939      0   3984      0    672
    Short                0   2939    131    636     20    102
    eolKeepOut           0   9681      0   1046      0    427

The following iterations brought them to 3,599, 2,150, 66, 6, 6 and 0, and
the antenna check found no violation. Two detailed routes of this size do not
fit the machine's 47 GB together, so r10 and r11 were stopped before theirs.

Final views
-----------

The flow's final report deletes every routing obstruction before it writes the
DEF, and stopped here::

    [ERROR ODB-1111] You cannot delete a system created obstruction (isSystemReserved).
    Error: final_report.tcl, 16 ODB-1111

The obstructions that the polygon die creates over the notch are system
obstructions. flow/final.tcl writes the final database, the DEF (keeping
them), the netlist without physical-only cells and the SPEF from the kit's
extraction rules, and the GDS is streamed from that DEF.

Own checks on the routed database
---------------------------------

The project's own checks read::

    scan shift      16 chains, 0 failed (966 to 967 flip-flops each, 15,468 scan flip-flops)
    floorplan       PASS, utilization 47.1% over the L (fillers, decaps and taps not counted)
    slvt_share      PASS  0.8% of 120,590 cells (cap 32%)
    clock_skew      FAIL  global skew 188.4 ps, insertion 507.5 ps (global-route estimate)
                          s_axis: a port register is clocked +77.3 ps from the mean, bound 43.3 ps
                          u_fft.u_buf1_m1: leads its registers by -52.8 ps, planned 30 to 90
                          u_grid.u_bank0: leads its registers by -27.7 ps, planned 30 to 90
                          u_power.u_alloc: leads its registers by -28.1 ps, planned 30 to 90

The clock hook of this run hung the macros on tree nets directly; r10's
buffer for each macro followed.

Sign-off
--------

The sign-off command ran on the routed database in six groups beside each
other, each with its own output folder (layout, timing, decks, power, proof,
gatesim), since a whole run takes longer than the time that was left. The
function checks (lock, design, bench, coverage, mutants) passed on the RTL of
every later commit and were not run again here. The groups gave the following.

=================  =======  ===================================================
Check              Verdict  Figure or first miss
=================  =======  ===================================================
size               PASS
structure          PASS
placement          PASS
crossings          PASS     mode shift only shifts scan chains and was not
                            searched
grid               PASS
macros             PASS
equiv              PASS     compared with scan_en = 0
lvs                PASS     143 ports, 0 opens of 120,823 nets, 0 shorts
power              PASS     90.3 mW on the workload at TT (macros 38.0,
                            clock 19.4, leakage 1.4)
ir                 PASS     VDD 1.05%, VSS 1.11% (7.8 mV), at most 3%
drc                PASS     0 violations over 258 rules of the kit's deck
corners            PASS
parasitics         PASS
sdc                PASS
constrained        PASS
exceptions         PASS
slack              FAIL     setup func SS -69.5 ps (212 of 32,422 endpoints),
                            hold func FF -9.2 ps (27 endpoints)
clocks             FAIL     port skew 96.2 ps at SS, at most 41.7 ps
electrical         FAIL     14 pins over the 320 ps slew limit at SS, worst
                            401 ps
gatesim            FAIL     synthesized netlist from a random start, 12 of 12
                            runs; the final netlist passes 12 of 12
routing            PASS     0 opens of 120,821 nets, 0 shorts, 0 rule
                            violations; 879,789 um of wire
rtl                FAIL     547 of 15,502 registers' next states differ
                            (u_power.compress_carry and others); all 69
                            outputs prove equal
goals              error    needs the bench figures, which this group did
                            not compute
=================  =======  ===================================================

The tool's lines for the three timing misses::

    setup/func/SS | -0.069472 ns (at least 0), u_fft/u_network/write_second[0][6]$_DFF_P_/QN to u_fft/u_buf0_m0/u_macro/wd_in[199]; 212 of 32422 endpoints miss, by 4.421 ns in all
    hold/func/FF | -0.009191 ns (at least 0), u_sig/u_demap/estimate_ring[76][1]$_DFF_P_/QN to u_sig/u_demap/estimate_ring[75][1]$_DFF_P_/D; 27 of 32422 endpoints miss, by 0.0895 ns in all
    port_skew/func/SS/clk | 0.096164 ns (at most 0.041665), u_power/u_entries/fetch_word[25]$_DFFE_PP_/CLK at 0.5322, mean 0.436; 8 of 142 port registers over

Slack with extracted parasitics at the three corners, in ns:

=====  ======  ==========  ==========
Mode   Corner  Setup       Hold
=====  ======  ==========  ==========
func   SS      -0.069      +0.004
func   TT      +0.074      -0.003
func   FF      +0.141      -0.009
shift  SS      +2.518      +0.004
shift  TT      +2.628      -0.003
shift  FF      +2.690      -0.009
=====  ======  ==========  ==========

The network paths, which have no exception, are the worst of the block: the
write from a select copy in the hub to the pins of u_buf0_m0 misses by
69.5 ps after extraction, where global route estimated -1.07 ps for the
block. The clock reaches the registers at 436 ps at SS on average, with a skew
of 157 ps. gatesim on the synthesized netlist fails in the first cycle after
reset, while the final netlist, built from it, passes every run. The rtl check
proves every output, clock, reset and macro input equal to the RTL, but finds
547 registers, among them the power stage's carry-save rows, whose next
states differ. Neither was explained in this run, and both stand in
signoff/pending.

The picture runs/images/r08_routed.png was written from the final database by
scripts/layout_image.tcl.

