# ============================================================================
# rupa.toml    Sign-off configuration of the flat block rupa
# ============================================================================

include  = "signoff/rupa.limits.toml"
design   = "design.json"
patience = 4

# ----------------------------------------------------------------------------
# Views of the last run
# ----------------------------------------------------------------------------
[files]
synth = "build/rupa/synth.v"
odb   = "build/rupa/final.odb"
gds   = "build/rupa/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Kit SRAM macros
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and the chains stitched by placement after synthesis"

# ----------------------------------------------------------------------------
# Registers that synthesis merges
# ----------------------------------------------------------------------------
[[retimed]]
registers = ["u_fft.u_butterfly.fold_swap[1]", "u_fft.u_butterfly.table_swap[1]"]
reason    = "each holds the same bit as the low quadrant bit of butterfly port 2, so synthesis keeps one flip-flop for both"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"
