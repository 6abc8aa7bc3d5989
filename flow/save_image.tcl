# =============================================================================
# save_image.tcl    Picture of the placed layout
# =============================================================================

set build_dir $::env(BUILD_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $build_dir/5_detail_place.def

# Cells and macros only: the supply straps would cover them.
save_image -resolution 2.0 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $build_dir/placed.png
