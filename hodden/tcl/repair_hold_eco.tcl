package require json

proc refuse {code message} {
  error "$code: $message"
}

foreach name {HODDEN_DB HODDEN_RCX_RULES HODDEN_SPEF HODDEN_ROUTE_ITERATIONS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    refuse E_INPUT "$name is not set"
  }
}
set changes [expr {[info exists ::env(HODDEN_CHANGES)] ? $::env(HODDEN_CHANGES) : ""}]
if {$changes ne "" && (![info exists ::env(HODDEN_OUT_DB)] || $::env(HODDEN_OUT_DB) eq "")} {
  refuse E_INPUT "HODDEN_OUT_DB is not set"
}
set cell_prefix [expr {[info exists ::env(HODDEN_CELL_PREFIX)] ? $::env(HODDEN_CELL_PREFIX) : "hodden_hold_"}]
if {[info exists ::env(HODDEN_THREADS)] && $::env(HODDEN_THREADS) ne ""} {
  set_thread_count $::env(HODDEN_THREADS)
}

read_db $::env(HODDEN_DB)
set block [ord::get_db_block]

# PLATFORM SCRIPTS
# The RC script takes its units from Liberty, so one file is read first.
# ORFS platform scripts read their routing layers from the environment, so
# the layers stored in the database stand in where the flow's are not set.
if {[info exists ::env(HODDEN_PLATFORM_TCL)] && $::env(HODDEN_PLATFORM_TCL) ne ""} {
  suppress_message STA 1212
  read_liberty [lindex $::env(HODDEN_LIBERTY) 0]
  set tech [ord::get_db_tech]
  set layers [dict create MIN_ROUTING_LAYER [$block getMinRoutingLayer] MAX_ROUTING_LAYER [$block getMaxRoutingLayer] \
    MIN_CLK_ROUTING_LAYER [$block getMinLayerForClock]]
  dict for {name level} $layers {
    if {![info exists ::env($name)] && $level > 0} {
      set ::env($name) [[$tech findRoutingLayer $level] getName]
    }
  }
  foreach script $::env(HODDEN_PLATFORM_TCL) {
    if {[catch {uplevel #0 [list source $script]} message]} {
      refuse E_INPUT "platform script $script failed: $message"
    }
  }
}

# ROUTING
# Every signal net with a driver and a load must carry detailed routing,
# or extraction would time it as an ideal wire.
proc unrouted_nets {block} {
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend found [$net getName]
    }
  }
  return $found
}
set unrouted [unrouted_nets $block]
if {[llength $unrouted]} {
  refuse E_UNROUTED "[llength $unrouted] nets of $::env(HODDEN_DB) have no detailed routing (first [lindex $unrouted 0])"
}

# ROUTER MARKERS
# A marker is {type sources box}, the box in microns. A missing report reads
# as no marker, as the router writes none when it finds none.
proc read_markers {path} {
  set markers {}
  if {![file exists $path]} {
    return $markers
  }
  set channel [open $path r]
  set type ""
  set sources ""
  set number {-?[0-9]+(?:\.[0-9]+)?}
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^violation type: *(.+)$} $line -> found] && $type eq ""} {
      set type [string trim $found]
      set sources ""
    } elseif {[regexp {^srcs:(.*)$} $line -> found] && $type ne "" && $sources eq ""} {
      set sources [list [regexp -all -inline {\S+} $found]]
    } elseif {[regexp "^bbox = \\(($number), ($number)\\) - \\(($number), ($number)\\) on Layer \\S+$" \
                 $line -> x1 y1 x2 y2] && $type ne ""} {
      lappend markers [list $type [lindex $sources 0] [list $x1 $y1 $x2 $y2]]
      set type ""
    } else {
      close $channel
      refuse E_TOOL "$path: line does not parse where it stands: $line"
    }
  }
  close $channel
  if {$type ne ""} {
    refuse E_TOOL "$path: the last marker has no box"
  }
  return $markers
}

# One key for markers that differ only in the order of their sources or the
# digits of their box.
proc marker_key {marker} {
  lassign $marker type sources box
  return [list $type [lsort $sources] [lmap value $box {format %.4f $value}]]
}

proc inside {box area} {
  lassign $box x1 y1 x2 y2
  lassign $area a1 b1 a2 b2
  return [expr {$x1 >= $a1 && $y1 >= $b1 && $x2 <= $a2 && $y2 <= $b2}]
}

# Boxes grown by the gap and joined while any two overlap.
proc merge_boxes {boxes gap} {
  set merged {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    lappend merged [list [expr {$x1 - $gap}] [expr {$y1 - $gap}] [expr {$x2 + $gap}] [expr {$y2 + $gap}]]
  }
  set joined 1
  while {$joined} {
    set joined 0
    for {set first 0} {$first < [llength $merged] && !$joined} {incr first} {
      for {set second [expr {$first + 1}]} {$second < [llength $merged]} {incr second} {
        lassign [lindex $merged $first] a1 b1 a2 b2
        lassign [lindex $merged $second] c1 d1 c2 d2
        if {$a1 <= $c2 && $c1 <= $a2 && $b1 <= $d2 && $d1 <= $b2} {
          set merged [lreplace $merged $second $second]
          lset merged $first [list [expr {min($a1, $c1)}] [expr {min($b1, $d1)}] \
            [expr {max($a2, $c2)}] [expr {max($b2, $d2)}]]
          set joined 1
          break
        }
      }
    }
  }
  return $merged
}

# Fill cells leave the block; their masters are returned.
proc take_out_fill {block} {
  set masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      if {[$master getName] ni $masters} {
        lappend masters [$master getName]
      }
      odb::dbInst_destroy $inst
    }
  }
  return $masters
}

# EDITS AND ECO ROUTE
# The edits are replayed between the incremental global routing calls, so
# that the global router reroutes only the nets that they change. Those
# nets then lose their detailed wires, and the detailed router, which keeps
# routed nets in its first iterations, routes them again. Its later
# iterations only revisit violations that were there before, such as shorts
# at macro pins, so their number is capped.
if {$changes ne ""} {
  set eco_start [clock milliseconds]
  global_route -start_incremental

  set ::hodden_replay_in_place 1
  set ::env(HODDEN_CHANGES) $changes
  uplevel #0 [list source [file join [file dirname [info script]] replay.tcl]]

  if {[catch {check_placement -verbose} message]} {
    refuse E_PLACEMENT "check_placement failed after the edits: $message"
  }
  global_route -end_incremental

  set touched [dict create]
  set channel [open $changes r]
  while {[gets $channel text] >= 0} {
    if {[string trim $text] eq ""} {
      continue
    }
    set line [json::json2dict $text]
    if {![dict exists $line op] || [dict get $line op] ne "connect"} {
      continue
    }
    foreach key {pin driver} {
      set pin [dict get $line $key]
      if {[dict exists $pin port]} {
        set term [$block findBTerm [dict get $pin port]]
      } else {
        set term [[$block findInst [dict get $pin instance]] findITerm [dict get $pin pin]]
      }
      if {[$term getNet] ne "NULL"} {
        dict set touched [[$term getNet] getName] [$term getNet]
      }
    }
  }
  close $channel

  # PINS WITHOUT ACCESS
  # A detailed route on a routed block can stop with DRT-1231 (a pin without
  # an access point) on a net that no edit touched; with that net's wires
  # destroyed as well, it routes (Tool traps between a stock flow and
  # sign-off, section asap7 at 20,000 cells and more). The pass names such
  # pins in this file, one "instance/pin" a line as the router printed it,
  # and runs the round again.
  set access_nets 0
  if {[info exists ::env(HODDEN_REROUTE_PINS)] && $::env(HODDEN_REROUTE_PINS) ne ""} {
    set channel [open $::env(HODDEN_REROUTE_PINS) r]
    while {[gets $channel text] >= 0} {
      set text [string trim $text]
      if {$text eq ""} {
        continue
      }
      set slash [string last / $text]
      set inst [expr {$slash > 0 ? [$block findInst [string range $text 0 [expr {$slash - 1}]]] : "NULL"}]
      set term [expr {$inst ne "NULL" ? [$inst findITerm [string range $text [expr {$slash + 1}] end]] : "NULL"}]
      if {$term eq "NULL"} {
        close $channel
        refuse E_TOOL "pin $text, to be routed afresh after DRT-1231, is not in $::env(HODDEN_DB)"
      }
      set net [$term getNet]
      if {$net ne "NULL" && ![dict exists $touched [$net getName]]} {
        dict set touched [$net getName] $net
        incr access_nets
      }
    }
    close $channel
  }
  puts "hodden repair-hold: $access_nets nets routed afresh for pins that lost their access point"
  set shapes [dict create]
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && ![dict exists $touched [$net getName]]} {
      dict set shapes [$net getName] [[$net getWire] count]
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "hodden repair-hold: [dict size $touched] nets to route again"

  # FILL OUT FOR THE ROUTE
  # The flow routes before it fills. A detailed-route session that found the
  # fill in place stopped with DRT-1231 (a scan flop's SE pin without an
  # access point, beside a decap cell) on the full-size tool branch, so the
  # fill is taken out for the route and put back after it.
  set fill_masters [take_out_fill $block]

  # NON-DEFAULT RULES OFF FOR THE ROUTE
  # A fresh detailed-route session reports spacing violations of its own on
  # every clock net that has a non-default rule (193 on the full-size stock
  # specification branch), reroutes the nets around them, and on the tool
  # branch stopped there with DRT-1231 on a pin that it had given access
  # points. The rules are taken off the nets for the route and put back.
  set rules {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend rules $net $rule
      $net setNonDefaultRule NULL
    }
  }
  puts "hodden repair-hold: non-default rules taken off [expr {[llength $rules] / 2}] nets for the route"
  set drc_report [file rootname $::env(HODDEN_OUT_DB)].drc.rpt
  detailed_route -verbose 1 -output_drc $drc_report -droute_end_iter $::env(HODDEN_ROUTE_ITERATIONS)

  # RECHECK MARKERS
  # The router leaves a Recheck marker where a later iteration was to check
  # its own work again, and the route stops before that iteration. Each
  # group of them is checked by the router's checker, whose markers then
  # stand for the group.
  set markers {}
  set recheck {}
  foreach marker [read_markers $drc_report] {
    if {[lindex $marker 0] eq "Recheck"} {
      lappend recheck [lindex $marker 2]
    } else {
      lappend markers $marker
    }
  }
  set groups [merge_boxes $recheck 1.0]

  # The checker reports again whatever lies in its area, so the route's own
  # markers there give way to its report, and a marker is counted once.
  set checked [dict create]
  foreach marker $markers {
    set covered 0
    foreach area $groups {
      if {[inside [lindex $marker 2] $area]} {
        set covered 1
      }
    }
    if {!$covered} {
      dict set checked [marker_key $marker] $marker
    }
  }
  set index 0
  foreach box $groups {
    set report [file rootname $drc_report].recheck_[incr index].rpt
    file delete $report
    drt::check_drc -box [lmap value $box {ord::microns_to_dbu $value}] -output_file $report \
      -marker_name hodden_recheck_$index
    if {![file exists $report]} {
      refuse E_TOOL "the router's checker wrote no $report"
    }
    foreach marker [read_markers $report] {
      dict set checked [marker_key $marker] $marker
    }
  }
  set markers [dict values $checked]
  puts "hodden repair-hold: [llength $recheck] Recheck markers in [llength $groups] areas checked again"

  foreach {net rule} $rules {
    $net setNonDefaultRule $rule
  }

  # The placer keeps the cells that it read at its first call, the fill
  # included, so a detailed placement with every cell locked makes it read
  # them again before the fill goes back.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {PLACED SUGGESTED}} {
      lappend locked $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  set failed [catch {detailed_placement} message]
  foreach {inst status} $locked {
    $inst setPlacementStatus $status
  }
  if {$failed} {
    refuse E_PLACEMENT "detailed_placement with every cell locked failed: $message"
  }
  if {[llength $fill_masters]} {
    filler_placement $fill_masters
  }
  if {[catch {check_placement -verbose} message]} {
    refuse E_PLACEMENT "check_placement failed after the fill was put back: $message"
  }

  # The router's repair iterations (from the fourth) rip up the nets of each
  # marker, so a net outside the edit can be rerouted; each is named.
  set rerouted {}
  dict for {name count} $shapes {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [[$net getWire] count] != $count} {
      lappend rerouted $name
    }
  }
  set moved [dict create]
  foreach name $rerouted {
    dict set moved $name 1
  }

  # A fresh detailed-routing session finds violations of its own on nets
  # that the flow routed (on clock nets with a non-default rule above all),
  # so the violations are split by whether they touch an edited or rerouted
  # net or an added cell.
  set violations [llength $markers]
  set own 0
  foreach marker $markers {
    foreach source [lindex $marker 1] {
      set name [string range $source [expr {[string first : $source] + 1}] end]
      if {[dict exists $touched $name] || [dict exists $moved $name] || [string match $cell_prefix* $name]} {
        incr own
        break
      }
    }
  }
  puts "hodden repair-hold: $violations routing violations after the ECO route, $own on edited nets or cells"
  puts "hodden repair-hold: [llength $rerouted] other nets rerouted[expr {[llength $rerouted] ? " (first [lindex $rerouted 0])" : ""}]"
  foreach name $rerouted {
    puts "hodden repair-hold: other net rerouted $name"
  }
  set unrouted [unrouted_nets $block]
  if {[llength $unrouted]} {
    refuse E_TOOL "detailed routing left [llength $unrouted] nets unrouted (first [lindex $unrouted 0])"
  }
  puts "hodden repair-hold: routing [expr {[clock milliseconds] - $eco_start}] ms"
  write_db $::env(HODDEN_OUT_DB).tmp
  file rename -force $::env(HODDEN_OUT_DB).tmp $::env(HODDEN_OUT_DB)
  puts "hodden repair-hold: wrote $::env(HODDEN_OUT_DB)"
}

# EXTRACTION
# One rule set serves both corners, as in sign-off.
define_process_corner -ext_model_index 0 X
if {[catch {extract_parasitics -ext_model_file $::env(HODDEN_RCX_RULES)} message]} {
  refuse E_PARASITICS "extraction with $::env(HODDEN_RCX_RULES) failed: $message"
}
write_spef $::env(HODDEN_SPEF).tmp
file rename -force $::env(HODDEN_SPEF).tmp $::env(HODDEN_SPEF)
puts "hodden repair-hold: wrote $::env(HODDEN_SPEF)"
