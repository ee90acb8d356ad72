set here [file dirname [info script]]
source $here/../lib/flow.tcl
source $here/setup.tcl
flow::start

# DESIGN
flow::read_lefs
flow::read_libraries
read_verilog $netlist
link_design $block
flow::read_constraints

# OUTLINE
# The bank row sets the width: every bank side by side, and one pin channel
# for each facing pair. The height follows from the aspect ratio, and the
# logic band below the row takes what is left.
set banks [flow::insts_of $bank_master]
set bank_count [llength $banks]
if {$bank_count % 2} {
  error "floorplan: $bank_count banks do not make facing pairs"
}
set bank [[ord::get_db] findMaster $bank_master]
set bank_width [flow::um [$bank getWidth]]
set bank_height [flow::um [$bank getHeight]]
set pair_width [expr {2 * $bank_width + $bank_channel}]
set row_width [expr {$bank_count / 2 * $pair_width}]

foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_master [$lib findSite $site]
  }
}
set site_width [flow::um [$site_master getWidth]]
set row_height [flow::um [$site_master getHeight]]
set core_width [expr {ceil($row_width / $site_width - 1e-6) * $site_width}]

# Width in steps of 13 nm keeps the height, at 10 nm steps, exactly 1.3 times smaller.
set step [expr {0.001 * $aspect_ratio * 10}]
set die_width [expr {ceil(($core_width + 2 * $core_margin) / $step - 1e-6) * $step}]
set die_height [expr {$die_width / $aspect_ratio}]
set core_rows [expr {int(($die_height - 2 * $core_margin) / $row_height)}]
set core_top [expr {$core_margin + $core_rows * $row_height}]
puts [format "floorplan: bank row %.3f um, die %.3f x %.3f um" $row_width $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] $core_top]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# BANKS
# Pairs face each other across their channel: R180 on the left, MX on the
# right. Both turn the control pins to the foot of the bank, within 26 um of
# the channel mouth. Each bank is then lowered onto the next M4 track for its
# pins, since the flipped pin grid is off the routing grid.
set m4_grid [[flow::block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_grid getGridY] m4_first m4_second
set m4_pitch [expr {$m4_second - $m4_first}]

set bank_bottom [expr {$core_top - $bank_height}]
set channels {}
set i 0
foreach inst $banks {
  set pair [expr {$i / 2}]
  set x [expr {$core_margin + $pair * $pair_width}]
  if {$i % 2} {
    set x [expr {$x + $bank_width + $bank_channel}]
    set orient MX
  } else {
    set orient R180
  }
  place_macro -macro_name [$inst getName] -location [list $x $bank_bottom] -orientation $orient -exact

  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      set off_track [expr {(([$box yMin] + [$box yMax]) / 2 - $m4_first) % $m4_pitch}]
      break
    }
  }
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list $x [expr {$bank_bottom - [flow::um $off_track]}]] \
    -orientation $orient -exact
  if {$i % 2} {
    lappend channels [list [expr {$x - $bank_channel}] $x]
  }
  incr i
}

set lowest_bank [flow::um [tcl::mathfunc::min {*}[lmap inst $banks {[$inst getBBox] yMin}]]]
puts [format "floorplan: logic band %.3f um high" [expr {$lowest_bank - $bank_halo - $core_margin}]]

# CHANNELS
# No cell goes into a pin channel: it is too narrow for taps, and its tracks
# belong to the banks' pins.
set channel_foot [expr {$lowest_bank - $bank_halo}]
foreach channel $channels {
  lassign $channel left right
  odb::dbBlockage_create [flow::block] \
    [flow::dbu $left] [flow::dbu $channel_foot] [flow::dbu $right] [flow::dbu $core_top]
}

# ROWS AND TAPS
# Row pieces left in the channels are narrower than a tap pitch and go.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $bank_halo -halo_width_y $bank_halo -row_min_width 14

source $here/grid.tcl
source $here/pins.tcl

flow::hook floorplan
flow::save floorplan

# SCAN FLOPS
source $here/../lib/scan.tcl
scan::swap_flops
flow::save $block 1
