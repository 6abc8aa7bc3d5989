# =============================================================================
# routed_image.tcl    Picture of the routed layout
# =============================================================================

set build_dir $::env(BUILD_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $build_dir/final.def

# Signal wires over cells and macros, without the supply straps
save_image -resolution 1.0 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $build_dir/routed.png
