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

# ----------------------------------------------------------------------------
# On-chip variation in the view's checks
# ----------------------------------------------------------------------------

# write_timing_model leaves the SDC's derates out of the setup and hold
# constraints that it writes: the fast view's hold at store_valid was
# 98.2 ps, the slice's paths without derates, against 108.7 ps with the 5%
# OCV of the slice's own clock and data paths, and flat timing of the top
# read 8 to 15 ps less hold at slice inputs than the views did (run
# top-8f6ced9). Each input's checks are therefore timed again with the
# derates, from an ideal edge at the clock port with no uncertainty, and
# the view keeps the larger of the two values. The top's own derate already
# covers the view's clock-to-output arcs, which are cell delays there.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set period [get_property [get_clocks clk_core] period]
set data_inputs {}
foreach port [get_ports -filter "direction == input" *] {
  if {[get_full_name $port] ne "clk_core"} {
    lappend data_inputs $port
  }
}
unset_input_delay $data_inputs
set_input_delay 0 -clock clk_core $data_inputs

# Worst slacks at each port's own vertex, one edge at a time: the worst
# path that starts there. Unconstrained ports read as infinite.
set derated {}
foreach port $data_inputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    set hold [get_property $port slack_min_$edge]
    if {[string is double -strict $hold] && abs($hold) < 1e9} {
      dict set derated $name,hold_rising,$edge [expr {-$hold}]
    }
    set setup [get_property $port slack_max_$edge]
    if {[string is double -strict $setup] && abs($setup) < 1e9} {
      dict set derated $name,setup_rising,$edge [expr {$period - $setup}]
    }
  }
}

# The view's input checks are scalars, one for each data edge.
set view $::env(SLICE_VIEWS)/wcb_slice_$corner.lib
set stream [open $view]
set lines [split [read $stream] "\n"]
close $stream
set patched {}
set pin ""
set check ""
set edge ""
set raised 0
set largest 0.0
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set check ""
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> check]} {
  } elseif {[regexp {^\s*(rise|fall)_constraint\(([^)]*)\)} $line -> edge template]} {
    if {$template ne "scalar" && [dict exists $derated $pin,$check,$edge]} {
      utl::error FLW 982 "view constraint of $pin ($check, $edge) is a table, not a scalar"
    }
  } elseif {[regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head value tail]
            && [dict exists $derated $pin,$check,$edge]} {
    set timed [dict get $derated $pin,$check,$edge]
    if {$timed > $value} {
      set line [format "%s%.5f%s" $head $timed $tail]
      set largest [expr {max($largest, $timed - $value)}]
      incr raised
    }
    dict unset derated $pin,$check,$edge
  }
  lappend patched $line
}
if {[dict size $derated] > 0} {
  utl::warn FLW 984 "[dict size $derated] derated checks have no constraint in the view: [lrange [dict keys $derated] 0 9]"
}
set stream [open $view w]
puts -nonewline $stream [join $patched "\n"]
close $stream
utl::info FLW 983 [format "%s view: %d input checks raised to their derated values, by up to %.1f ps" \
  $corner $raised $largest]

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
