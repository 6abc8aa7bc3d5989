# =============================================================================
# timing_view.tcl    Liberty view of the block at one corner
# =============================================================================

source flow/settings.tcl
set corner $::env(VIEW_CORNER)

# One corner a session, because with several loaded a fast view takes the
# slow corner's clock-to-output and hides hold at the top.
set_thread_count $::env(THREADS)
define_corners $corner
read_liberty -corner $corner $::env(VIEW_LIB)
read_liberty -corner $corner $::env(SRAM_LIB)
read_db $build_dir/final.odb

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef -corner $corner $build_dir/final.$corner.spef

write_timing_model -corner $corner -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
  $::env(HANDOFF_DIR)/$::env(DESIGN)_$corner.lib
