# ============================================================================
# wcb_slice.toml  Sign-off configuration of the slice partition
# ============================================================================
include = "signoff/wcb_slice.limits.toml"
design  = "designs/wcb_slice.json"

[files]
synth = "build/wcb_slice/synth.v"
odb   = "build/wcb_slice/results/6_final.odb"
gds   = "build/wcb_slice/results/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The power view is the kit's Liberty less its internal-power tables, so that
# the specification's 1.4 mW per macro is the only SRAM power counted.
[[macro]]
name  = "fakeregfile_128x64"
lib   = "build/kit/fakeregfile_128x64_nopower.lib"
model = ["sim/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
# A store and a drain beat each carry one whole 64-byte line, so the byte
# offset in the address is never read or driven (Interface, slice ports).
[[allow]]
what   = "unread_input"
names  = ["store_addr[0]", "store_addr[1]", "store_addr[2]", "store_addr[3]", "store_addr[4]", "store_addr[5]"]
reason = "a store carries a whole 64-byte line under its byte enables, so address bits 5:0 are not read"

[[allow]]
what   = "constant_output"
names  = ["drain_addr[0]", "drain_addr[1]", "drain_addr[2]", "drain_addr[3]", "drain_addr[4]", "drain_addr[5]"]
reason = "a drain beat is one whole 64-byte line, so address bits 5:0 are zero"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/wcb_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wcb_slice.shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/wcb_slice.bist.sdc"]

# ----------------------------------------------------------------------------
# Test insertion
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and chains stitched after global placement"

# ----------------------------------------------------------------------------
# Partition port budgets
# ----------------------------------------------------------------------------
# The top's budgets less about 100 ps of top wiring and port buffer between
# its edge and the slice pin, and at the inputs less the variation of the
# top's clock tree; the south ports meet registers at both ends. The
# handshake inputs may arrive early, since their hold is repaired inside.
[[timing.port]]
name      = ["store_valid", "probe_in_valid"]
modes     = ["func", "bist"]
input_ns  = [-0.04, 0.6]

[[timing.port]]
name      = ["drain_ready", "probe_out_ready"]
modes     = ["func", "bist"]
input_ns  = [-0.03, 0.54]

[[timing.port]]
name      = ["store_*", "probe_in_*"]
modes     = ["func", "bist"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.55]

[[timing.port]]
name      = ["drain_*", "probe_out_*"]
modes     = ["func", "bist"]
input_ns  = [0.0, 0.54]
output_ns = [0.0, 0.48]

[[timing.port]]
name      = ["*"]
modes     = ["func", "bist"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.1]
output_ns = [0.0, 3.1]

[[timing.port]]
name   = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
