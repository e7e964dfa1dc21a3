# ============================================================================
# channels.tcl  Mid-column stage, synchronizers and strip keep-outs
# ============================================================================

# The mid-column stage stands in the channel between slices 3 and 4, so no
# column net spans more than about 600 um in one cycle. The placer would
# pull it to the strip, while each slice's own hold and slice-end registers
# follow their connections.
set block [ord::get_db_block]
set below [[$block findInst u_slice_3] getBBox]
set above [[$block findInst u_slice_4] getBBox]
set halo [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]

# The legalizer keeps every other cell out of a region, so the region covers
# only the middle of the channel and leaves the rest to repeaters.
# The region's sides lie on the site grid. Half a site off, the legalizer
# put a member a half site outside it (DPL-0008).
set row [lindex [$block getRows] 0]
set site [[$row getSite] getWidth]
set origin [lindex [$row getOrigin] 0]
set half_width [ord::microns_to_dbu 16.2]
set middle [expr {([$above xMin] + [$above xMax]) / 2}]
set middle [expr {$origin + round(double($middle - $origin) / $site) * $site}]
set half_width [expr {($half_width / $site) * $site}]
set region [odb::dbRegion_create $block column_stage]
odb::dbBox_create $region [expr {$middle - $half_width}] [expr {[$below yMax] + $halo}] \
  [expr {$middle + $half_width}] [expr {[$above yMin] - $halo}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region column_stage]

set count 0
foreach cell [all_registers -cells] {
  if {[string match u_column/* [get_full_name $cell]]} {
    $group addInst [sta::sta_to_db_inst $cell]
    incr count
  }
}
if {$count == 0} {
  utl::error FLW 903 "no registers of the mid-column stage u_column"
}
utl::info FLW 904 "$count registers of u_column kept between u_slice_3 and u_slice_4"

# The core reset and BIST synchronizers feed the hold registers of every
# slice port and of the strip in one cycle, so they stand in the middle
# too. In the strip, their outputs took 870 ps to reach slice 7's port.
set count 0
foreach cell [all_registers -cells] {
  if {[regexp {^u_core_reset\.u_(reset|mbist)_sync\.} [get_full_name $cell]]} {
    $group addInst [sta::sta_to_db_inst $cell]
    incr count
  }
}
if {$count != 4} {
  utl::error FLW 905 "expected the four flops of the core reset and BIST synchronizers, found $count"
}
utl::info FLW 906 "$count synchronizer flops of u_core_reset kept between u_slice_3 and u_slice_4"

# The reset synchronizer's test-mode bypass and the BIST mode's inverter
# drive every slice port, and an inverter joins each synchronizer's stages
# (the scan flops have only QN), so these gates join the synchronizers. Left
# free, the placer put them in the strip, and the path ran from the middle
# of the column to the strip and back up to slice 7 (216 ps short, run
# top-c10d64d).
proc feeds_column {instance depth} {
  foreach terminal [$instance getITerms] {
    if {![$terminal isOutputSignal] || [set net [$terminal getNet]] eq "NULL"} {
      continue
    }
    foreach sink [$net getITerms] {
      set cell [$sink getInst]
      if {$cell eq $instance || [$sink isOutputSignal]} {
        continue
      }
      if {[regexp {^(u_port_\d|u_column)/} [$cell getName]]
          || ([$cell getGroup] ne "NULL" && [[$cell getGroup] getName] eq "column_stage")} {
        return 1
      }
      if {$depth < 2 && [top_gate $cell] && [feeds_column $cell [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

set ::registers {}
foreach cell [all_registers -cells] {
  dict set ::registers [sta::sta_to_db_inst $cell] 1
}

proc top_gate {instance} {
  set master [$instance getMaster]
  return [expr {![$master isBlock] && [$master getType] eq "CORE"
                && [string first / [$instance getName]] < 0
                && ![dict exists $::registers $instance]}]
}

set bypass {}
foreach member [$group getInsts] {
  if {![regexp {^u_core_reset\.} [$member getName]]} {
    continue
  }
  foreach terminal [$member getITerms] {
    if {![$terminal isOutputSignal] || [set net [$terminal getNet]] eq "NULL"} {
      continue
    }
    foreach sink [$net getITerms] {
      set cell [$sink getInst]
      if {[top_gate $cell] && [feeds_column $cell 1]} {
        lappend bypass $cell
        foreach next [$cell getITerms] {
          if {[$next isOutputSignal] && [$next getNet] ne "NULL"} {
            foreach far [[$next getNet] getITerms] {
              if {[top_gate [$far getInst]] && [feeds_column [$far getInst] 2]} {
                lappend bypass [$far getInst]
              }
            }
          }
        }
      }
    }
  }
}
# Database handles sort by address, which changes from run to run.
set names [lsort -unique [lmap cell $bypass { $cell getName }]]
set bypass [lmap name $names { $block findInst $name }]
foreach cell $bypass {
  $group addInst $cell
}
if {[llength $bypass] < 2} {
  utl::error FLW 907 "expected the reset bypass gates behind the synchronizers, found [llength $bypass]"
}
utl::info FLW 908 "[llength $bypass] gates behind the synchronizers kept with them: [lmap cell $bypass { $cell getName }]"

# Strip logic and per-slice ports
# The release sequencer, counters, BIST control and register blocks belong
# in the strip, and each slice's port registers in the channel below the
# slice. The port gates are left to follow their pins.
# Left free, global placement spread 900 of the strip's registers over the
# first two channels and the port-buffer columns, and their clock buffers,
# legalized off the slices, drove wires of 150 um (clock pin slew 335 ps,
# run top-c10d64d). Regions as wide as the slices hold them for global
# placement, which runs without its timing mode, so the ports would drift
# to the middle of the column as well. flow/wcb_top/post_global_place.tcl
# lifts these regions before legalization, which would keep the port,
# repair and clock buffers out of them. A region across the whole core
# width, port-buffer columns included, stopped global placement (GPL-0302,
# GPL-0304); one as wide as the slices did not.
set slice_0 [[$block findInst u_slice_0] getBBox]
set slice_1 [[$block findInst u_slice_1] getBBox]
set channel [expr {[$slice_1 yMin] - [$slice_0 yMax]}]
set core [$block getCoreArea]
set x0 [$slice_0 xMin]
set x1 [$slice_0 xMax]

proc hold_in_region {name boxes pattern {kind cells}} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$instance getGroup] ne "NULL"
        || ![regexp $pattern [$instance getName]]
        || ($kind eq "registers" && ![dict exists $::registers $instance])} {
      continue
    }
    $group addInst $instance
    incr count
  }
  return $count
}

set strip_top [expr {[$slice_0 yMin] - $channel}]
set count [hold_in_region strip [list [list $x0 [$core yMin] $x1 $strip_top]] {^[^/]+$}]
utl::info FLW 909 "$count cells of the strip logic held in the strip for global placement"

for {set slice 0} {$slice < 8} {incr slice} {
  set box [[$block findInst u_slice_$slice] getBBox]
  set low [expr {$slice == 0 ? $strip_top : [[[$block findInst u_slice_[expr {$slice - 1}]] getBBox] yMax] + $halo}]
  set high [expr {[$box yMin] - $halo}]
  set boxes [list [list $x0 $low $x1 $high]]

  # The mid-column stage's region stays clear.
  if {$slice == 4} {
    set boxes [list [list $x0 $low [expr {$middle - $half_width}] $high] \
                    [list [expr {$middle + $half_width}] $low $x1 $high]]
  }
  set count [hold_in_region port_$slice $boxes "^u_port_$slice/" registers]
  utl::info FLW 930 "$count registers of u_port_$slice held in the channel below u_slice_$slice"
}
