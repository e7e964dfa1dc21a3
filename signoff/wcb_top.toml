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
reason = "scan flops are swapped in after floorplan and chains stitched after global placement"
