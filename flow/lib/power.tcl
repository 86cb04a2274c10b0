# POWER GRID
# Metal1 rails under the rows and TopMetal1 straps upright across the block,
# which are the block's supply pins. Metal5 stays free for signals outside the
# SRAMs, and TopMetal2 is left to the chip.
proc define_power_grid {east_strap} {
  set_voltage_domain -name CORE -power VDD -ground VSS
  define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
  add_pdn_stripe -grid core -layer Metal1 -width [setting RAIL_WIDTH] -followpins
  add_pdn_stripe -grid core -layer TopMetal1 -width [setting TOP_STRAP_WIDTH] -pitch [setting TOP_STRAP_PITCH] \
    -offset [expr {[setting TOP_STRAP_PITCH] / 4}] -extend_to_boundary

  # The pitch leaves only VDD in the east band, and there the grid generator
  # patched the VSS rails beside the widest SRAMs with strap pieces as high as
  # each SRAM, so the supply pins followed the macros' places. One VSS strap
  # runs the whole height in the middle of the band instead, placed by the
  # core's edge alone so that both revisions share it.
  if {$east_strap} {
    set core [[ord::get_db_block] getCoreArea]
    set band_middle [expr {[microns [$core xMax]] - [setting EAST_BAND] / 2.0}]
    add_pdn_stripe -grid core -layer TopMetal1 -width [setting TOP_STRAP_WIDTH] -nets VSS -number_of_straps 1 \
      -pitch [setting TOP_STRAP_PITCH] -offset [expr {$band_middle - [microns [$core xMin]] - [setting TOP_STRAP_WIDTH] / 2}] \
      -extend_to_boundary
  }
  add_pdn_connect -grid core -layers {Metal1 TopMetal1}

  # The SRAMs' supply pins run upright on Metal4, so dense Metal5 straps cross
  # every one of them and meet the TopMetal1 straps above.
  define_pdn_grid -name memories -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
  add_pdn_stripe -grid memories -layer Metal5 -width [setting MACRO_STRAP_WIDTH] -pitch [setting MACRO_STRAP_PITCH] \
    -offset [expr {[setting MACRO_STRAP_PITCH] / 4}]
  add_pdn_connect -grid memories -layers {Metal4 Metal5}
  add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
}
