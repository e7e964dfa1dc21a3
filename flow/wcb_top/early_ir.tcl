# ============================================================================
# early_ir.tcl  Static drop of the floorplanned top grid
# ============================================================================

read_db $::env(TOP_IR_DATABASE)
read_liberty $::env(SLICE_SLOW_LIB)
source $::env(TOP_BUMPS_TCL)
set output $::env(TOP_IR_DIR)
file mkdir $output

# The platform gives M8 and M9 no resistance, which stops the solver
# (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# ----------------------------------------------------------------------------
# Slice loads
# ----------------------------------------------------------------------------

# Each slice draws its planned virus power and nothing else is loaded.
# The solver ties a slice's supply terminal by 1 mOhm links to one node
# on each of its M6 straps, at the slice's centre, and draws the whole
# current there.
set slice_power 0.035
foreach slice [get_cells u_slice_*] {
  set_pdnsim_inst_power -inst [get_full_name $slice] -power $slice_power
}

# ----------------------------------------------------------------------------
# Drop per rail
# ----------------------------------------------------------------------------

set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Heat Maps/IR Drop" visible true
gui::set_heatmap IRDrop ShowLegend 1

foreach net {VDD VSS} voltage {0.7 0.0} {
  # Each feed point is a 1.6 um square at the bump's strap crossings.
  set sources [file join $output $net.vsrc]
  set stream [open $sources w]
  foreach feed $feeds {
    lassign $feed feed_net x y
    if {$feed_net eq $net} {
      puts $stream "$x,$y,1.6,$voltage"
    }
  }
  close $stream

  set_pdnsim_net_voltage -net $net -voltage $voltage
  analyze_power_grid -net $net -vsrc $sources \
    -voltage_file [file join $output $net.voltage.csv]

  gui::set_heatmap IRDrop Net $net
  gui::set_heatmap IRDrop Layer M7
  gui::dump_heatmap IRDrop [file join $output $net.M7.csv]
  save_image -area [list 0 0 $width $height] -width 400 [file join $output $net.png]
  save_image -area [list 0 0 $width 200] -width 600 [file join $output $net.south.png]
}

exit
