# Utilization of the area left by the banks, their channels and halos, in a
# placed DEF. OpenROAD runs it with CHECK_DEF set, and the floorplan check
# sources it for its procs alone.
namespace eval utilization {}

proc utilization::um2 {value} {
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double($value) / $unit / $unit}]
}

# Area of the union of boxes {x1 y1 x2 y2}, by a grid of their own edges.
proc utilization::union_area {boxes} {
  set xs [lsort -integer -unique [concat {*}[lmap box $boxes { list [lindex $box 0] [lindex $box 2] }]]]
  set ys [lsort -integer -unique [concat {*}[lmap box $boxes { list [lindex $box 1] [lindex $box 3] }]]]
  set area 0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x1 [lindex $xs $i]
    set x2 [lindex $xs $i+1]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y1 [lindex $ys $j]
      set y2 [lindex $ys $j+1]
      foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$bx1 <= $x1 && $x2 <= $bx2 && $by1 <= $y1 && $y2 <= $by2} {
          set area [expr {$area + wide($x2 - $x1) * ($y2 - $y1)}]
          break
        }
      }
    }
  }
  return $area
}

proc utilization::clip {box core} {
  lassign $box x1 y1 x2 y2
  lassign $core cx1 cy1 cx2 cy2
  set x1 [expr {max($x1, $cx1)}]
  set y1 [expr {max($y1, $cy1)}]
  set x2 [expr {min($x2, $cx2)}]
  set y2 [expr {min($y2, $cy2)}]
  if {$x1 >= $x2 || $y1 >= $y2} {
    return {}
  }
  return [list [list $x1 $y1 $x2 $y2]]
}

# Standard cells count as in sign-off's cell area: no tap, fill or decap.
proc utilization::is_logic {master} {
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  return [expr {![string match DECAP* [$master getName]] && ![string match FILLER* [$master getName]]}]
}

# The core holds the rows and the banks above them.
proc utilization::core {} {
  set boxes [lmap row [[ord::get_db_block] getRows] { $row getBBox }]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  return [list [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] \
    [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] \
    [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] \
    [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]]
}

proc utilization::measure {halo} {
  set block [ord::get_db_block]
  set core [utilization::core]
  set margin [expr {round($halo * [[ord::get_db_tech] getDbUnitsPerMicron])}]

  set macros {}
  set halos {}
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
      lappend macros {*}[utilization::clip [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $core]
      lappend halos {*}[utilization::clip [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]] $core]
    } elseif {[utilization::is_logic $master]} {
      set cells [expr {$cells + wide([$master getWidth]) * [$master getHeight]}]
    }
  }
  set channels {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend channels {*}[utilization::clip [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $core]
  }

  set core_area [utilization::union_area [list $core]]
  set macro_area [utilization::union_area $macros]
  set channel_area [expr {[utilization::union_area [concat $macros $channels]] - $macro_area}]
  set blocked_area [utilization::union_area [concat $macros $channels $halos]]
  set free_area [expr {$core_area - $blocked_area}]
  if {$free_area <= 0 || $cells <= 0} {
    error "utilization: no free area or no cells to measure"
  }
  return [dict create \
    core_um2 [utilization::um2 $core_area] \
    macro_um2 [utilization::um2 $macro_area] \
    channel_um2 [utilization::um2 $channel_area] \
    halo_um2 [utilization::um2 [expr {$blocked_area - $macro_area - $channel_area}]] \
    free_um2 [utilization::um2 $free_area] \
    cell_um2 [utilization::um2 $cells] \
    utilization_pct [expr {100.0 * $cells / $free_area}]]
}

proc utilization::report {figures target} {
  dict with figures {
    puts [format "core %.0f um2, banks %.0f um2, channels %.0f um2, halos %.0f um2, free %.0f um2" \
      $core_um2 $macro_um2 $channel_um2 $halo_um2 $free_um2]
    puts [format "utilization %.1f%% (%.0f um2 of cells), target %.0f%%" $utilization_pct $cell_um2 $target]
  }
}

if {![info exists ::utilization_library]} {
  source [file dirname [info script]]/../flow/mrc/setup.tcl
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  utilization::report [utilization::measure $bank_halo] $utilization_target
}
