# ============================================================================
# wcb_top.toml  Sign-off configuration of the top
# ============================================================================
include  = ["signoff/wcb_top.limits.toml", "signoff/wcb_top.bumps.toml"]
design   = "designs/wcb_top.json"
patience = 4

[files]
synth = "build/wcb_top/synth.v"
odb   = "build/wcb_top/final.odb"
gds   = "build/wcb_top/final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
lib   = "build/kit/fakeregfile_128x64_nopower.lib"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "wcb_slice"
lef  = "build/views/wcb_slice.lef"
gds  = "build/views/wcb_slice.gds"
lib  = { slow = "build/views/wcb_slice_slow.lib", fast = "build/views/wcb_slice_fast.lib", typical = "build/views/wcb_slice_typical.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/wcb_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wcb_top.shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/wcb_top.bist.sdc"]

# ----------------------------------------------------------------------------
# Test insertion
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and the top's own five chains stitched after global placement; the slices' chains are stitched by the slice flow"

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------
# The bus carries the whole AHB-Lite word, but the only writable bits are
# the control register's two (count enable and clear), and HTRANS bit 0
# only tells NONSEQ from SEQ, which the register block treats alike.
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]", "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]",
          "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]",
          "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]",
          "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]",
          "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]",
          "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]",
          "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]",
          "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]",
          "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]",
          "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "AHB-Lite inputs that no register reads: write data above bit 1, and HTRANS[0]"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.request", "u_register_core.acknowledge"]
reason = "four-phase request and acknowledge between the AHB block and the core registers, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.held_address", "u_ahb.held_write", "u_ahb.held_write_data"]
reason = "held by the AHB block from its request until the acknowledge; the core side reads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_register_core.read_data"]
to     = ["u_ahb.ahb_hrdata"]
reason = "held by the core registers with the acknowledge; the AHB block takes it only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_fabric_n"]
to     = ["u_ahb.u_reset_sync.u_sync.first_stage"]
modes  = ["func", "bist"]
reason = "fabric reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_ahb.u_core_reset_sync.first_stage", "u_core_reset.u_reset_sync.u_sync.first_stage"]
modes  = ["func", "bist"]
reason = "core reset pin, into the core domain's reset synchronizer and the fabric domain's copy"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_ahb.u_core_reset_sync.first_stage"]
modes  = ["shift"]
reason = "in shift the core reset pin is a free input on the core clock, and the fabric domain takes its copy of the core reset through its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["mbist_mode"]
to     = ["u_ahb.u_mbist_mode_sync.first_stage"]
modes  = ["shift"]
reason = "mbist_mode is held by case analysis in func and bist; in shift it is a free input on the core clock, which the fabric domain takes into a two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_slice_*.scan_in"]
reason = "scan data, which a flop takes only in shift, where every register runs on the shift clock"
