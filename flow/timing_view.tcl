# =============================================================================
# timing_view.tcl    Liberty view of the block at one corner
# =============================================================================

source flow/settings.tcl
source $::env(LAYOUT_HOOKS)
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

# Gates that take one signal on two inputs, such as the allocator's hold
# muxes on srch_valid and its complement, are timed one input at a time:
# the complement arrives 0.7 ns later at ss, so the inputs do not switch
# together, and the open timer that reads the views times them so.
time_inputs_alone

write_timing_model -corner $corner -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
  $::env(HANDOFF_DIR)/$::env(DESIGN)_$corner.lib
