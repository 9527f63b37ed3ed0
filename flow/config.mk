# ==============================================================================
# config.mk    OpenROAD-flow-scripts settings for rupa
# ==============================================================================

export DESIGN_NAME     = rupa
export DESIGN_NICKNAME = rupa
export PLATFORM        = asap7

export RUPA_ROOT      ?= $(abspath $(dir $(DESIGN_CONFIG))..)
export RUPA_FLOW       = $(RUPA_ROOT)/flow

export VERILOG_FILES  ?= $(sort $(wildcard $(RUPA_ROOT)/rtl/*.sv))
export SDC_FILE        = $(RUPA_ROOT)/constraints/flow.sdc

# ------------------------------------------------------------------------------
# SRAM macros
# ------------------------------------------------------------------------------
RUPA_MACROS            = fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(RUPA_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(RUPA_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_CANONICALIZE_TCL  = $(RUPA_FLOW)/synth_names.tcl
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# Optimise across the kept hierarchy: r26 counted 6,502 cells with constant
# outputs in the hierarchical netlist (6,187 in u_power's squarers), whose
# tie-driven nets the resizer's slew repair leaves alone; with this setting a
# trial synthesis kept 333 (runs/r26_constant_logic.rst).
export SYNTH_OPT_HIER          = 1
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 833

# The twiddle and angle tables are ROMs in logic, the largest about 30,000 bits.
export SYNTH_MEMORY_MAX_BITS   = 32768

# LVT first, so flip-flops, tie cells and clock buffers are LVT. Synthesis leaves
# SLVT out (flow.mk), and repair swaps it in on failing paths only.
export ASAP7_USE_VT            = LVT RVT SLVT
export CORNER                  = WC

# ------------------------------------------------------------------------------
# Corners for repair
# ------------------------------------------------------------------------------
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(RUPA_FLOW)/layer_rc.tcl

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# L outline, bounding box 316.008 x 287.28 um with the northeast quarter notched
export DIE_AREA  = 0 0 316.008 0 316.008 143.64 158.004 143.64 158.004 287.28 0 287.28
export CORE_AREA = 1.08 1.08 314.928 1.08 314.928 142.56 156.924 142.56 156.924 286.2 1.08 286.2

export POST_FLOORPLAN_TCL  = $(RUPA_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(RUPA_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0
export PDN_TCL             = $(RUPA_FLOW)/pdn.tcl
export PRE_TAPCELL_TCL     = $(RUPA_FLOW)/rows.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(RUPA_FLOW)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(RUPA_FLOW)/pins.tcl
export POST_DETAIL_PLACE_TCL         = $(RUPA_FLOW)/place_repair.tcl
export PRE_DETAIL_PLACE_TCL          = $(RUPA_FLOW)/density_release.tcl
export PRE_RESIZE_TCL                = $(RUPA_FLOW)/fanout.tcl
export PLACE_DENSITY                 = 0.60
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
# r28 lost up to 30 ps of hold between global route and the extraction on the
# flow's constraints, and after the ECO stage sign-off found one scan path at
# -0.6 ps at FF with this margin at 10 ps
export HOLD_SLACK_MARGIN             = 15
export SETUP_SLACK_MARGIN            = 0

# r14 left 34 pins over the slew limit at SS after routing, most of them repair
# buffers in front of the buffer macros' write pins
export SLEW_MARGIN                   = 20
export CAP_MARGIN                    = 20

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL            = $(RUPA_FLOW)/cts_macros.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(RUPA_FLOW)/cts_repair.tcl

# Repair after the tree and at global route works through the worst 30% of the
# failing endpoints. A full pass took over 40 minutes while the RTL still has
# paths that no repair closes.
export TNS_END_PERCENT        = 30

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL  = $(RUPA_FLOW)/grt_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(RUPA_FLOW)/grt_report.tcl
