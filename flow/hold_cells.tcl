# ============================================================================
# hold_cells.tcl  Delay cells ahead of pins left short of hold
# ============================================================================

# The resizer's hold repair stalls on a few endpoints although their setup
# has room (RSZ-0064). Each such pin gets delay cells of its own, inserted
# right ahead of it, up to four in series: for each, the first of the list
# that meets the hold margin, or else the last that keeps the setup margin.
# Slacks are in ps.
proc pin_slack {kind corner pin} {
  set paths [find_timing_paths -path_delay $kind -corner $corner -to $pin]
  if {[llength $paths] == 0} {
    return none
  }
  return [get_property [lindex $paths 0] slack]
}

# A timing query frees the paths of the one before it, so the pins are
# listed first. The bound is given in the session's time unit, the
# library's ps.
proc hold_short_pins {pattern margin} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max [sta::time_sta_ui [expr {$margin * 1e-12}]]] {
    set pin [get_property $path endpoint]
    if {[llength [get_cells -quiet -of_objects $pin]] == 1 && [regexp $pattern [get_full_name $pin]]} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

# A pin that has no setup path in the session's mode, such as a slice scan
# input, whose setup only shift times, is bounded by the hold margin alone.
proc setup_short {pin margin} {
  set slack [pin_slack max slow $pin]
  return [expr {$slack ne "none" && $slack < $margin}]
}

proc hold_met {pin margin} {
  set slack [pin_slack min fast $pin]
  return [expr {$slack eq "none" || $slack >= $margin}]
}

proc slack_text {slack} {
  if {$slack eq "none"} {
    return "not timed"
  }
  return [format "%.1f ps" $slack]
}

proc add_hold_cells {pin_names hold_margin setup_margin} {
  unset_dont_use [get_lib_cells */HB*xp67*]
  set delay_cells {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L
                   HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_R}
  set inserted 0
  set still_short 0
  foreach pin_name $pin_names {
    regsub -all {[^A-Za-z0-9_]} $pin_name _ base
    for {set stage 0} {$stage < 4} {incr stage} {
      if {[setup_short $pin_name $setup_margin] || [hold_met $pin_name $hold_margin]} {
        break
      }
      lassign [[sta::sta_to_db_pin [get_pins $pin_name]] getAvgXY] found x y
      insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [get_pins $pin_name] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name hold_cell_${base}_$stage -net_name hold_cell_${base}_${stage}_net
      set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"]
      set delay [get_cells -of_objects $driver]
      if {[llength $delay] != 1 || ![string match "BUFx2*" [get_property $delay ref_name]]} {
        utl::error FLW 980 "no inserted buffer drives $pin_name"
      }
      set chosen ""
      foreach cell $delay_cells {
        replace_cell $delay $cell
        if {[setup_short $pin_name $setup_margin]} {
          break
        }
        set chosen $cell
        if {[hold_met $pin_name $hold_margin]} {
          break
        }
      }
      if {$chosen eq ""} {
        remove_buffers $delay
        break
      }
      replace_cell $delay $chosen
      incr inserted
    }
    set hold [pin_slack min fast $pin_name]
    utl::info FLW 978 "$pin_name: hold [slack_text $hold], setup [slack_text [pin_slack max slow $pin_name]]"
    if {$hold ne "none" && $hold < 0} {
      incr still_short
    }
  }
  set_dont_use [get_lib_cells */HB*xp67*]
  utl::info FLW 979 "$inserted delay cells ahead of [llength $pin_names] pins short of hold, $still_short still short"
}
