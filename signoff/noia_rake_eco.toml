# =============================================================================
# noia_rake_eco.toml : sign-off configuration of the functional ECO on the
#                      release 1.2 layout (merged-path retirement, corrections)
# =============================================================================
# Every limit and goal of the specification holds, as for the base block.
# The ECO's own items follow the base's: what stays frozen from the release
# 1.2 layout, and goals on the size of the change.
include = "signoff/noia_rake.limits.toml"
design  = "design_eco.json"
patience = 3

[vars]
layout = "build/noia_rake_eco/final"
netlist = "build/noia_rake_eco/1_synth.v"
sram_lef = "build/noia_rake_eco/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# -----------------------------------------------------------------------------
# Views of the implementation
# -----------------------------------------------------------------------------
[files]
synth = "$netlist"
def   = "$layout.def"
gds   = "$layout.gds"

# The layout reads a copy of the SRAM's LEF with an antenna gate area on
# each input, so that the router protects those pins; sign-off judges the same.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "$sram_lef"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# SRAM pins with a slew limit that no cell meets
# -----------------------------------------------------------------------------
[[timing.macro_pin]]
name   = ["g_deskew*.u_deskew_ram.u_sram/addr0*", "g_deskew*.u_deskew_ram.u_sram/wmask0*", "g_deskew*.u_deskew_ram.u_sram/addr1*"]
reason = "the SRAM's typical-only view limits address and mask slew to 0.04 ns, which no sky130hd cell drives; the constraints' 0.5 ns limit holds these pins instead"

# -----------------------------------------------------------------------------
# Scan inserted after synthesis
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after synthesis"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "BUSY transfers are treated as IDLE, so only the upper bit of the transfer type is read"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next; transparent only in shift"

# -----------------------------------------------------------------------------
# Clock-domain crossings (func)
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n"]
to     = ["u_clock_reset.u_core_reset_sync.stage*", "u_clock_reset.u_adc_reset_sync.stage*"]
reason = "rst_core_n asserts the core and, with rst_adc_n, the FIFO write side asynchronously; each is released by its own domain's synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_adc_n"]
to     = ["u_clock_reset.u_adc_reset_sync.stage*"]
reason = "rst_adc_n holds the FIFO write side empty and is released by the clk_adc reset synchronizer"

[[crossing]]
scheme = "synchroniser"
modes  = ["func"]
from   = ["rst_adc_n"]
to     = ["u_clock_reset.u_adc_running_sync.stage1"]
reason = "the core acts on a two-flop copy of the rst_adc_n level (flush, retire, ADC_BREAK), synchronously"

[[crossing]]
scheme = "synchroniser"
modes  = ["func"]
from   = ["u_clock_reset.u_core_reset_sync.stage2"]
reason = "the AHB side answers ERROR from a two-flop hclk copy of the core's reset"

[[crossing]]
scheme = "synchroniser"
modes  = ["func"]
from   = ["u_sample_fifo.write_gray", "u_sample_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, one bit changing per step. The write side's reset returns the write pointer to zero in one step, but only at its third clk_adc edge, after the read side's two-flop synchronizer of that reset has stopped the pops, which stay stopped until the cleared pointer has crossed"

[[crossing]]
scheme = "synchroniser"
modes  = ["func"]
from   = ["u_clock_reset.u_adc_reset_sync.stage2"]
to     = ["u_sample_fifo.u_write_reset_sync.stage1"]
reason = "the read side takes the FIFO write side's reset as a level through a two-flop synchronizer, and stops and resumes its pops synchronously"

[[crossing]]
scheme = "synchroniser"
modes  = ["func"]
from   = ["u_sample_fifo.overflow_toggle"]
reason = "the write side toggles a level on each dropped sample and the core counts the changes"

[[crossing]]
scheme = "synchroniser"
modes  = ["func"]
from   = ["u_ahb_slave.request", "u_register_file.acknowledge"]
reason = "four-phase level handshake of the register bridge"

[[crossing]]
scheme = "qualified"
modes  = ["func"]
from   = ["u_sample_fifo.memory"]
to     = ["u_sample_fifo.sample"]
reason = "a FIFO word is read only after the synchronized write pointer shows it written, and never while the read side's synchronizer of the write side's reset holds the read side"

[[crossing]]
scheme = "qualified"
modes  = ["func"]
from   = ["u_ahb_slave.request_address", "u_ahb_slave.request_wdata", "u_ahb_slave.request_write"]
reason = "holding registers load only when a request starts and stay stable while the synchronized request is seen"

[[crossing]]
scheme = "qualified"
modes  = ["func"]
from   = ["u_register_file.read_data"]
to     = ["u_ahb_slave.ahb_hrdata"]
reason = "read data is loaded before the acknowledge rises and is taken when the synchronized acknowledge is seen"

# -----------------------------------------------------------------------------
# The ECO against its base
# -----------------------------------------------------------------------------
# The start is the routed, repaired layout of release 1.2, rebuilt by the base
# flow. Kept: the ports, their pins, pin order and the outline, which chip
# integration has placed against; and the clock tree, whose cells, places
# and sinks it has timed against, with the new registers as its only new
# sinks. Not kept: netlist and logic (the change alters them), placement (the
# change removes the cells that drive nothing after it; its goals below count
# moves), base_layers (new cells need new sites and wires: this is not a
# metal-only change).
[frozen]
start  = "build/noia_rake/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_allocator.merged*", "u_allocator.monitor_*", "u_allocator.retired_merged*", "u_register_file.merge_retire*", "u_register_file.retired_merged_count*",
          "u_combiner.room_wait*", "u_sample_fifo.u_write_reset_sync*", "u_sample_fifo.write_release*", "u_sample_fifo.reset_history*",
          "u_sample_fifo.write_pointer*"]
reason = "the new registers of the change hang on existing leaf nets of the clk_core and clk_adc trees beside registers of their own unit, and the four write pointer registers that the corrected RTL decodes from the Gray pointer leave their clk_adc leaves; no clock cell is added, moved, sized or removed"

# The committed change is the one that the reference netlist gives.
[[rebuilt]]
committed = "eco/second_corrected.change"
built     = "build/noia_rake_eco/eco_change.txt"

# -----------------------------------------------------------------------------
# Size of the change
# -----------------------------------------------------------------------------
# First set from the change file before the ECO's first sign-off run (776
# cells added, 64 removed, 1,250 nets whose pins it moved: at most 1,250
# added, 64 removed, 0 moved, 0 sized, 2,800 nets rerouted). The trial
# layouts of run record R14 then showed the change growing to 801 cells once
# its registers were proved pin by pin, and its repairs taking more than
# allowed; the bounds below follow from that change and those trials.

# The change's cells (801 in release 1.3's change, 950 with the corrections
# of release 1.3.2 and 965 with those of release 1.3.3), and the buffers and sizes that its nets need: synthesis
# leaves the buffering of wide nets to the layout, and the comparators hang
# on the fingers' delay nets, up to 1.4 mm long, routed round the crowded
# north plaza. The trials' repairs added 330 to 950 cells; at most about
# twice the change.
[[goal]]
figure = "cells_added"
max = 1900

# Only the cells that drive nothing after the change go, with the registers
# that the reference lacks and their logic (91 in release 1.3's change, 200
# with the corrections of release 1.3.2, whose new cones take over the sample
# FIFO's pop and the combiner's drop logic, and 258 with those of release
# 1.3.3, whose write address comes from the Gray pointer, so that the four
# binary write pointer registers and their 12 cells of logic go too); repair
# holds every other base cell.
[[goal]]
figure = "cells_removed"
max = 258

# Base cells are locked while the flow legalizes new cells. The router's
# repair on extracted wires legalizes its own repeaters and shifts base cells
# beside them by a site or two to make room: 163 cells on a trial layout, by
# at most 3.2 um (median 0.46 um, one site). Those moves, and only those, are
# allowed for; the bound was 0 until that trial.
[[goal]]
figure = "cells_moved"
max = 200

# Repair sizes the change's own cells, and in place the few base drivers of
# nets that the change's routes lengthened past a slew limit (one on a trial
# layout).
[[goal]]
figure = "cells_resized"
max = 10

# The 1,318 nets whose pins the change moves, the nets of its repair cells,
# and the neighbours that the detailed router reroutes beside them in the
# crowded plaza: 2,416 to 3,223 on the trial layouts, at most about 6 % of the
# block's 57,000 nets.
[[goal]]
figure = "nets_rerouted"
max = 3600

# -----------------------------------------------------------------------------
# Mutants of the new logic
# -----------------------------------------------------------------------------
# Each is a one-point bug in the change, planted in the patched RTL copy that
# the bench of this configuration reads.
[[fault]]
name  = "merge_antenna_dropped"
build = "make eco-rtl && patch -s -p1 -d build/noia_rake_eco < tests/faults/eco/merge_antenna_dropped.patch"
fails = "bench"

[[fault]]
name  = "merge_bit_ignored"
build = "make eco-rtl && patch -s -p1 -d build/noia_rake_eco < tests/faults/eco/merge_bit_ignored.patch"
fails = "bench"

[[fault]]
name  = "merge_count_not_cleared"
build = "make eco-rtl && patch -s -p1 -d build/noia_rake_eco < tests/faults/eco/merge_count_not_cleared.patch"
fails = "bench"

[[fault]]
name  = "merge_count_wraps"
build = "make eco-rtl && patch -s -p1 -d build/noia_rake_eco < tests/faults/eco/merge_count_wraps.patch"
fails = "bench"

[[fault]]
name  = "merge_counted_twice"
build = "make eco-rtl && patch -s -p1 -d build/noia_rake_eco < tests/faults/eco/merge_counted_twice.patch"
fails = "bench"

[[fault]]
name  = "merge_distance_zero"
build = "make eco-rtl && patch -s -p1 -d build/noia_rake_eco < tests/faults/eco/merge_distance_zero.patch"
fails = "bench"

[[fault]]
name  = "merge_idle_compared"
build = "make eco-rtl && patch -s -p1 -d build/noia_rake_eco < tests/faults/eco/merge_idle_compared.patch"
fails = "bench"

[[fault]]
name  = "merge_stronger_retired"
build = "make eco-rtl && patch -s -p1 -d build/noia_rake_eco < tests/faults/eco/merge_stronger_retired.patch"
fails = "bench"

[[fault]]
name  = "merge_tie_reversed"
build = "make eco-rtl && patch -s -p1 -d build/noia_rake_eco < tests/faults/eco/merge_tie_reversed.patch"
fails = "bench"

[[fault]]
name  = "merge_wrap_missed"
build = "make eco-rtl && patch -s -p1 -d build/noia_rake_eco < tests/faults/eco/merge_wrap_missed.patch"
fails = "bench"

[[fault]]
name  = "merge_ready_not_held"
build = "make eco-rtl && patch -s -p1 -d build/noia_rake_eco < tests/faults/eco/merge_ready_not_held.patch"
fails = "bench"

# The allocator bench of the change (make eco-unit) catches these four, each
# in the case that the top-level bench does not reach: a clear in the cycle
# of a merged increment, MERGE_RETIRE cleared in the cycle of a finding, a
# tie of three, and a PENDING finger in a merged pair.
[[fault]]
name    = "merge_count_clear_wins"
build   = "make eco-rtl && patch -s -p1 -d build/noia_rake_eco < tests/faults/eco/merge_count_clear_wins.patch"
command = "make eco-unit"
says    = "ALLOCATOR FAIL clear_merge"

[[fault]]
name    = "merge_mark_needs_bit"
build   = "make eco-rtl && patch -s -p1 -d build/noia_rake_eco < tests/faults/eco/merge_mark_needs_bit.patch"
command = "make eco-unit"
says    = "ALLOCATOR FAIL merge_write"

[[fault]]
name    = "merge_tie_next_index"
build   = "make eco-rtl && patch -s -p1 -d build/noia_rake_eco < tests/faults/eco/merge_tie_next_index.patch"
command = "make eco-unit"
says    = "ALLOCATOR FAIL tie3"

[[fault]]
name    = "merge_pending_ignored"
build   = "make eco-rtl && patch -s -p1 -d build/noia_rake_eco < tests/faults/eco/merge_pending_ignored.patch"
command = "make eco-unit"
says    = "ALLOCATOR FAIL pending"
