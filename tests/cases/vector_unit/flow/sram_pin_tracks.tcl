# Detailed-routing hook (PRE_DETAIL_ROUTE_TCL): moves an SRAM by whole sites
# where a vertical routing track runs through its signal pins.
#
# fakeram7 puts every signal pin on one edge as an M4 rectangle 24 nm wide.
# Where an M3 or M5 track crosses that rectangle, the router finds no access
# to some of the pins and stops (DRT-0255). Every SRAM whose pins no such
# track crosses has routed, so an SRAM that fails the test moves toward its
# pin edge, one site at a time, up to one period of the track grids, until
# no M3 or M5 track crosses any of its pins. The floorplan's macros.tcl snaps
# to the site grid only; this hook runs in every branch alike, just before
# detailed routing, and prints each move.

set block [ord::get_db_block]
set row [lindex [$block getRows] 0]
set step [[$row getSite] getWidth]
set max_steps 16

# vertical tracks of a layer as a list of {origin count pitch}
proc vertical_tracks {block layer_name} {
  set layer [[$block getTech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "sram_pin_tracks: no layer $layer_name"
  }
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "sram_pin_tracks: no track grid on $layer_name"
  }
  set patterns {}
  for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
    lappend patterns [$grid getGridPatternX $i]
  }
  if {$patterns eq {}} {
    error "sram_pin_tracks: $layer_name has no vertical tracks"
  }
  return $patterns
}

# true if any track of the patterns lies in [low, high]
proc crossed {patterns low high} {
  foreach pattern $patterns {
    lassign $pattern origin count pitch
    if {$high < $origin} continue
    set first [expr {$origin + (($low - $origin + $pitch - 1) / $pitch) * $pitch}]
    if {$low <= $origin} {
      set first $origin
    }
    if {$first <= $high && $first <= $origin + ($count - 1) * $pitch} {
      return 1
    }
  }
  return 0
}

set tracks [concat [vertical_tracks $block M3] [vertical_tracks $block M5]]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  # x ranges of the signal pins' M4 shapes, and the edge that they face
  set ranges {}
  set pin_x 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    lappend ranges [list [$pin xMin] [$pin xMax]]
    incr pin_x [expr {([$pin xMin] + [$pin xMax]) / 2 - ([$box xMin] + [$box xMax]) / 2}]
  }
  if {$ranges eq {}} continue
  set ranges [lsort -unique $ranges]
  set direction [expr {$pin_x < 0 ? -1 : 1}]

  set moved ""
  for {set k 0} {$k <= $max_steps} {incr k} {
    set dx [expr {$direction * $k * $step}]
    set clear 1
    foreach range $ranges {
      lassign $range low high
      if {[crossed $tracks [expr {$low + $dx}] [expr {$high + $dx}]]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      set moved $dx
      break
    }
  }
  if {$moved eq ""} {
    error "sram_pin_tracks: [$inst getName] has a track through a pin at every shift up to $max_steps sites"
  }
  if {$moved == 0} {
    puts "sram_pin_tracks: [$inst getName] [$inst getOrient] stays"
    continue
  }

  # the moved SRAM must not cover a standard cell
  set x_low [expr {[$box xMin] + $moved}]
  set x_high [expr {[$box xMax] + $moved}]
  foreach other [$block getInsts] {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box xMax] > $x_low && [$other_box xMin] < $x_high
        && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
      error "sram_pin_tracks: moving [$inst getName] by $moved would cover [$other getName]"
    }
  }
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $moved}] $y
  $inst setPlacementStatus $status
  puts "sram_pin_tracks: [$inst getName] [$inst getOrient] moves [expr {$moved / 1000.0}] um ([expr {$moved / $step}] sites)"
}
