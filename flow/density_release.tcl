# ==============================================================================
# density_release.tcl    Lift the hub density limit and bring port buffers to
#                        their pins before legalization
# ==============================================================================

# The detailed placer takes a partial blockage for a full one and cannot move
# the cells that global placement spread under it. Global placement has already
# thinned the hub network, so the limit is removed here and legalization keeps it.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0.0 && $density < 100.0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Port buffers go next to their pins before the same legalization
source [file join $::env(RUPA_ROOT) flow port_buffers.tcl]
