# ============================================================================
# views.tcl  Slice timing view and abstract at one corner
# ============================================================================

# Run through the flow's 'run' target with CORNERS set to one corner, since
# with several corners loaded the fast view takes the slow clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
read_db $::env(SLICE_VIEW_ODB)

# A routed slice comes with its parasitics and a built tree. A placed one
# has no tree, so its clock stays ideal.
set routed [expr {$::env(SLICE_VIEW_SPEF) ne ""}]
if {$routed} {
  read_spef $::env(SLICE_VIEW_SPEF)
  set ::clock_tree_built 1
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}

# The SDC is read without its driving cell, which write_timing_model would
# count into every arc from the clock port.
set ::env(WCB_TIMING_VIEWS) 1
read_sdc $::env(SLICE_SDC_FILE)

# The flow's SDC leaves out the setup of scan_en, which shift times. The
# view keeps that arc, so that the top's shift mode times scan_en up to the
# slice pin.
unset_path_exceptions -setup -from [get_ports scan_en]

if {$routed} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Timing view
file mkdir $::env(SLICE_VIEWS)
write_timing_model -scene $corner $::env(SLICE_VIEWS)/wcb_slice_$corner.lib
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

# Mean clock arrival at the registers, which the top balances its own
# registers against. The view's clock tree arcs give only the earliest and
# the latest sink, macro clock pins included.
set arrival [open $::env(SLICE_VIEWS)/wcb_slice_$corner.clock_arrival w]
puts $arrival [format "%.1f" [mean_clock_arrival clk_core]]
close $arrival

# Abstract
if {$::env(SLICE_WRITE_LEF)} {
  set lef $::env(SLICE_VIEWS)/wcb_slice.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # M6 holds only the supply straps, which the abstract gives as pins. Its
  # blanket obstruction is dropped, so that the top can route across the
  # slice on M6 between the straps. The others cover the whole outline, so
  # that the abstract does not change with the routing inside.
  set die [[ord::get_db_block] getDieArea]
  set width  [ord::dbu_to_microns [$die dx]]
  set height [ord::dbu_to_microns [$die dy]]
  set stream [open $lef]
  set lines [split [read $stream] "\n"]
  close $stream
  set kept {}
  set section ""
  set skip 0
  set dropped 0
  foreach line $lines {
    if {[regexp {^  (OBS|END)\s*$} $line -> section]} {
      set skip 0
    } elseif {$section eq "OBS" && [regexp {^\s+LAYER\s+(\S+)} $line -> layer]} {
      set skip [expr {$layer eq "M6"}]
    }
    if {$skip} {
      incr dropped
      continue
    }
    if {$section eq "OBS" && [regexp {^(\s+RECT\s+)} $line -> indent]} {
      set line "${indent}0 0 $width $height ;"
    }
    lappend kept $line
  }
  if {$dropped == 0} {
    utl::error FLW 931 "the abstract has no M6 obstruction to drop"
  }
  set stream [open $lef w]
  puts -nonewline $stream [join $kept "\n"]
  close $stream
}
