# ============================================================================
# flat_sta.tcl  Flat timing session of the top with eight slices
# ============================================================================

proc stamp {text} {
  puts "FLAT [clock format [clock seconds] -format %H:%M:%S -gmt 1] $text"
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "variable $name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file isfile $path]} {
    error "no file $path"
  }
  return $path
}

if {[catch {

  # ----------------------------------------------------------------------------
  # Libraries and netlists
  # ----------------------------------------------------------------------------

  set corner [need FLAT_CORNER]
  stamp "corner $corner"
  foreach library [need FLAT_LIBS] {
    read_liberty [need_file $library]
    stamp "read liberty $library"
  }
  read_verilog [need_file [need FLAT_TOP_NETLIST]]
  stamp "read netlist top $::env(FLAT_TOP_NETLIST)"
  read_verilog [need_file [need FLAT_SLICE_NETLIST]]
  stamp "read netlist slice $::env(FLAT_SLICE_NETLIST)"
  link_design wcb_top

  set slices [get_cells -quiet -filter "ref_name == wcb_slice" *]
  if {[llength $slices] != 8} {
    error "the top links [llength $slices] slice instances, not 8"
  }
  foreach slice $slices {
    if {[llength [get_cells -quiet [get_full_name $slice]/*]] == 0} {
      error "[get_full_name $slice] links as a black box"
    }
  }
  stamp "linked wcb_top with [llength $slices] slices, [llength [get_cells -hierarchical *]] instances"

  # ----------------------------------------------------------------------------
  # Parasitics
  # ----------------------------------------------------------------------------

  read_spef [need_file [need FLAT_TOP_SPEF]]
  stamp "read spef top $::env(FLAT_TOP_SPEF)"
  for {set s 0} {$s < 8} {incr s} {
    read_spef -path u_slice_$s [need_file [need FLAT_SLICE_SPEF]]
    stamp "read spef u_slice_$s $::env(FLAT_SLICE_SPEF)"
  }
  puts "FLAT parasitics [need FLAT_PARASITICS]"
  report_parasitic_annotation
  stamp "annotation reported"

  # ----------------------------------------------------------------------------
  # Constraints
  # ----------------------------------------------------------------------------

  # The SDC measures its port budgets from the built tree.
  set ::clock_tree_built 1
  source [need_file [need FLAT_SDC]]
  stamp "read sdc $::env(FLAT_SDC)"

  # The register file has only a typical view; the slice's own constraints
  # derate it by 10%, which the top's leave to the slice.
  set register_file [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -early 0.90 -cell_delay $register_file
  set_timing_derate -late  1.10 -cell_delay $register_file
  set_timing_derate -late  1.10 -cell_check $register_file
  stamp "derate 10% on [llength $register_file] register file views"

  # ----------------------------------------------------------------------------
  # Setup
  # ----------------------------------------------------------------------------

  set boundary [get_pins -of_objects [get_cells -filter "ref_name == wcb_slice" *]]
  puts "FLAT begin setup"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
  puts "FLAT begin setup_boundary"
  report_checks -path_delay max -through $boundary -format full_clock_expanded -fields {slew cap fanout} -digits 1
  puts "FLAT end setup"
  stamp "setup reported"

  # ----------------------------------------------------------------------------
  # Hold
  # ----------------------------------------------------------------------------

  puts "FLAT begin hold"
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
  puts "FLAT begin hold_boundary"
  report_checks -path_delay min -through $boundary -format full_clock_expanded -fields {slew cap fanout} -digits 1
  puts "FLAT end hold"
  stamp "hold reported"

  # ----------------------------------------------------------------------------
  # Clock arrivals at every register
  # ----------------------------------------------------------------------------

  # Early and late arrival of the active edge at each clk_core register
  set period [get_property [get_clocks clk_core] period]
  set table [open [need FLAT_CLOCKS] w]
  set count 0
  foreach pin [all_registers -clock_pins -clock clk_core] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set name [get_full_name $pin]
    set falling [regexp {^(DFFL|SDFL|DLL)} $cell]
    set edge [expr {$falling ? "fall" : "rise"}]
    set offset [expr {$falling ? $period / 2.0 : 0.0}]
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    set kind [expr {[string match fakeregfile* $cell] ? "macro" : "register"}]
    puts $table "$name\t$kind\t[expr {$early - $offset}]\t[expr {$late - $offset}]"
    incr count
  }
  close $table
  puts "FLAT clock pins $count"
  stamp "clock arrivals written to $::env(FLAT_CLOCKS)"
  puts "FLAT done"

} message]} {
  puts "FLAT error $message"
  exit 1
}
exit 0
