# =============================================================================
# noia_rake.toml : sign-off configuration of the noia_rake block
# =============================================================================
include = "signoff/noia_rake.limits.toml"
design  = "design.json"
patience = 3

[vars]
layout = "build/noia_rake/final"
netlist = "build/noia_rake/1_synth.v"
sram_lef = "build/noia_rake/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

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
reason = "Gray-coded FIFO pointers, one bit changing per step, except at the write side's reset, which clears the write pointer in one step and which release 1.2's read side does not guard against (corrected in release 1.3.3)"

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
reason = "a FIFO word is read only after the synchronized write pointer shows it written, except at the write side's reset, when release 1.2's read side can pop once on a cleared pointer (corrected from release 1.3.2)"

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
