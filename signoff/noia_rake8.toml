# =============================================================================
# noia_rake8.toml : sign-off configuration of the derivative noia_rake8
# =============================================================================
include = "signoff/noia_rake8.limits.toml"
design  = "design8.json"
patience = 3

[vars]
layout = "build/noia_rake8/final"
netlist = "build/noia_rake8/1_synth.v"
sram_lef = "build/noia_rake8/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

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
# Faults special to the derivative
# -----------------------------------------------------------------------------
# Release 1.3's hand mutants of the merged-path retirement, which is part of
# the derivative's RTL: each planted in its patched copy must fail the
# derivative's bench, or the allocator bench at eight fingers where the
# top-level bench does not reach the case.
[[fault]]
name  = "merge_antenna_dropped"
build = "make rake8-rtl && patch -s -p1 -d build/noia_rake8 < tests/faults/eco/merge_antenna_dropped.patch"
fails = "bench"

[[fault]]
name  = "merge_bit_ignored"
build = "make rake8-rtl && patch -s -p1 -d build/noia_rake8 < tests/faults/eco/merge_bit_ignored.patch"
fails = "bench"

[[fault]]
name  = "merge_count_not_cleared"
build = "make rake8-rtl && patch -s -p1 -d build/noia_rake8 < tests/faults/eco/merge_count_not_cleared.patch"
fails = "bench"

[[fault]]
name  = "merge_count_wraps"
build = "make rake8-rtl && patch -s -p1 -d build/noia_rake8 < tests/faults/eco/merge_count_wraps.patch"
fails = "bench"

[[fault]]
name  = "merge_counted_twice"
build = "make rake8-rtl && patch -s -p1 -d build/noia_rake8 < tests/faults/eco/merge_counted_twice.patch"
fails = "bench"

[[fault]]
name  = "merge_distance_zero"
build = "make rake8-rtl && patch -s -p1 -d build/noia_rake8 < tests/faults/eco/merge_distance_zero.patch"
fails = "bench"

[[fault]]
name  = "merge_idle_compared"
build = "make rake8-rtl && patch -s -p1 -d build/noia_rake8 < tests/faults/eco/merge_idle_compared.patch"
fails = "bench"

[[fault]]
name  = "merge_stronger_retired"
build = "make rake8-rtl && patch -s -p1 -d build/noia_rake8 < tests/faults/eco/merge_stronger_retired.patch"
fails = "bench"

[[fault]]
name  = "merge_tie_reversed"
build = "make rake8-rtl && patch -s -p1 -d build/noia_rake8 < tests/faults/eco/merge_tie_reversed.patch"
fails = "bench"

[[fault]]
name  = "merge_wrap_missed"
build = "make rake8-rtl && patch -s -p1 -d build/noia_rake8 < tests/faults/eco/merge_wrap_missed.patch"
fails = "bench"

[[fault]]
name  = "merge_ready_not_held"
build = "make rake8-rtl && patch -s -p1 -d build/noia_rake8 < tests/faults/eco/merge_ready_not_held.patch"
fails = "bench"

[[fault]]
name    = "merge_count_clear_wins"
build   = "make rake8-rtl && patch -s -p1 -d build/noia_rake8 < tests/faults/eco/merge_count_clear_wins.patch"
command = "make rake8-unit"
says    = "ALLOCATOR FAIL clear_merge"

[[fault]]
name    = "merge_mark_needs_bit"
build   = "make rake8-rtl && patch -s -p1 -d build/noia_rake8 < tests/faults/eco/merge_mark_needs_bit.patch"
command = "make rake8-unit"
says    = "ALLOCATOR FAIL merge_write"

[[fault]]
name    = "merge_tie_next_index"
build   = "make rake8-rtl && patch -s -p1 -d build/noia_rake8 < tests/faults/eco/merge_tie_next_index.patch"
command = "make rake8-unit"
says    = "ALLOCATOR FAIL tie3"

[[fault]]
name    = "merge_pending_ignored"
build   = "make rake8-rtl && patch -s -p1 -d build/noia_rake8 < tests/faults/eco/merge_pending_ignored.patch"
command = "make rake8-unit"
says    = "ALLOCATOR FAIL pending"

# The allocator bench at eight fingers catches these three, which six
# fingers cannot show: each touches only fingers 6 and 7 or the pairs that
# they add.
[[fault]]
name    = "rake8_merge_six_pairs"
build   = "make rake8-rtl && patch -s -p1 -d build/noia_rake8 < tests/faults/rake8_merge_six_pairs.patch"
command = "make rake8-unit"
says    = "ALLOCATOR FAIL upper_pair"

[[fault]]
name    = "rake8_monitor_six"
build   = "make rake8-rtl && patch -s -p1 -d build/noia_rake8 < tests/faults/rake8_monitor_six.patch"
command = "make rake8-unit"
says    = "ALLOCATOR FAIL upper_pair not reached"

[[fault]]
name    = "rake8_energy_six"
build   = "make rake8-rtl && patch -s -p1 -d build/noia_rake8 < tests/faults/rake8_energy_six.patch"
command = "make rake8-unit"
says    = "ALLOCATOR FAIL every_pair"
