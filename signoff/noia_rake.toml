# =============================================================================
# noia_rake.toml : sign-off configuration of the noia_rake block
# =============================================================================
include = "signoff/noia_rake.limits.toml"
design  = "design.json"
patience = 3

# -----------------------------------------------------------------------------
# Views of the implementation
# -----------------------------------------------------------------------------
[files]
synth = "build/noia_rake/1_synth.v"
def   = "build/noia_rake/final.def"
gds   = "build/noia_rake/final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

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
