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

# WIRE GEOMETRY
# A net's wiring as a sorted list of {layer x1 y1 x2 y2} in database units,
# via boxes included, so that two routes of a net compare by geometry alone.
# The router writes every net back on its own, so the wire encoding of a net
# that it left in place can change (the rule on each path among others).
set wire_paths [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set wire_shape [odb::dbWirePathShape]
set wire_decoder [odb::dbWireDecoder]
proc wire_rectangles {net} {
  global wire_paths wire_path wire_shape
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set found {}
  $wire_paths begin $wire
  while {[$wire_paths getNextPath $wire_path]} {
    while {[$wire_paths getNextShape $wire_shape]} {
      set shape [$wire_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          lappend found [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
      } else {
        lappend found [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }

  # The path iterator hides the router's patches (RECT entries, offsets from
  # the point before them), and the decoder gives their layer but not their
  # offsets in Tcl, so the offsets are read from the raw entries.
  set patches {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend patches $index
    }
  }
  if {[llength $patches]} {
    global wire_decoder
    set layers {}
    $wire_decoder begin $wire
    while {[set opcode [$wire_decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_RECT} {
        lappend layers [[$wire_decoder getLayer] getName]
      }
    }
    foreach index $patches layer $layers {
      lassign [$wire getCoord $index] x y
      lappend found [list $layer [expr {$x + [$wire getData $index]}] [expr {$y + [$wire getData [expr {$index + 1}]]}] \
        [expr {$x + [$wire getData [expr {$index + 2}]]}] [expr {$y + [$wire getData [expr {$index + 3}]]}]]
    }
  }
  return [lsort -unique $found]
}

proc rule_spacings {rule} {
  set spacings [dict create]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [set layer_rule [$rule getLayerRule $layer]] ne "NULL"} {
      dict set spacings [$layer getName] [$layer_rule getSpacing]
    }
  }
  return $spacings
}

proc edge_distance {first second} {
  lassign $first a1 b1 a2 b2
  lassign $second c1 d1 c2 d2
  set dx [expr {max(0, max($a1, $c1) - min($a2, $c2))}]
  set dy [expr {max(0, max($b1, $d1) - min($b2, $d2))}]
  return [expr {hypot($dx, $dy)}]
}

# Every net's rectangles after the route, bucketed by layer and by a square
# of the bucket size, so a spacing query reads a few buckets.
set spacing_bucket 2000
proc index_wiring {wiring} {
  global spacing_index spacing_bucket
  set spacing_index [dict create]
  dict for {name rectangles} $wiring {
    foreach rectangle $rectangles {
      lassign $rectangle layer x1 y1 x2 y2
      for {set i [expr {$x1 / $spacing_bucket}]} {$i <= $x2 / $spacing_bucket} {incr i} {
        for {set j [expr {$y1 / $spacing_bucket}]} {$j <= $y2 / $spacing_bucket} {incr j} {
          dict lappend spacing_index [list $layer $i $j] [list $name $x1 $y1 $x2 $y2]
        }
      }
    }
  }
}

# The closest wire of another net to the net's new rectangles on each layer
# that its rule names, as {distance spacing layer other}; the first one found
# within the rule's spacing, or else the closest within twice the spacing, or
# an empty list when there is none.
proc closest_other_wire {name rectangles spacings} {
  global spacing_index spacing_bucket
  set closest {}
  foreach rectangle $rectangles {
    lassign $rectangle layer x1 y1 x2 y2
    if {![dict exists $spacings $layer]} {
      continue
    }
    set spacing [dict get $spacings $layer]
    set reach [expr {2 * $spacing}]
    set box [list $x1 $y1 $x2 $y2]
    for {set i [expr {($x1 - $reach) / $spacing_bucket}]} {$i <= ($x2 + $reach) / $spacing_bucket} {incr i} {
      for {set j [expr {($y1 - $reach) / $spacing_bucket}]} {$j <= ($y2 + $reach) / $spacing_bucket} {incr j} {
        if {![dict exists $spacing_index [list $layer $i $j]]} {
          continue
        }
        foreach other [dict get $spacing_index [list $layer $i $j]] {
          if {[lindex $other 0] eq $name} {
            continue
          }
          set distance [edge_distance $box [lrange $other 1 4]]
          if {$distance < $reach && ($closest eq "" || $distance < [lindex $closest 0])} {
            set closest [list $distance $spacing $layer [lindex $other 0]]
          }
        }
      }
    }
    if {$closest ne "" && [lindex $closest 0] < [lindex $closest 1]} {
      return $closest
    }
  }
  return $closest
}

# Whether a rule net's rectangles new since the route keep its rule's
# spacing to every other net's wires, as {passed text}. The index must hold
# the wiring after the route.
proc rule_net_verdict {name old new rule} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set added {}
  foreach rectangle $new {
    if {[lsearch -sorted -exact $old $rectangle] < 0} {
      lappend added $rectangle
    }
  }
  set closest [closest_other_wire $name $added [rule_spacings $rule]]
  if {$closest eq ""} {
    return [list 1 "spacing check passed, [llength $added] new rectangles, no other wire within twice the rule's spacing"]
  }
  lassign $closest distance spacing layer other
  set where "$other at [format %.4f [expr {$distance / $dbu}]] um on $layer against\
[format %.4f [expr {double($spacing) / $dbu}]] um"
  if {$distance < $spacing} {
    return [list 0 "spacing check failed, $where"]
  }
  return [list 1 "spacing check passed, [llength $added] new rectangles, closest $where"]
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

  # GEOMETRY BEFORE THE ROUTE
  set rule_nets [dict create]
  set before [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
      dict set rule_nets [$net getName] [$net getNonDefaultRule]
    }
    if {[$net getWire] ne "NULL"} {
      dict set before [$net getName] [wire_rectangles $net]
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

  set mode [expr {[info exists ::env(HODDEN_RULE_MODE)] && $::env(HODDEN_RULE_MODE) ne "" ?
                  $::env(HODDEN_RULE_MODE) : "keep"}]
  if {$mode ni {keep own}} {
    refuse E_INPUT "HODDEN_RULE_MODE is $mode, not keep or own"
  }
  set drc_report [file rootname $::env(HODDEN_OUT_DB)].drc.rpt
  set last_iteration $::env(HODDEN_ROUTE_ITERATIONS)
  set route_start [clock milliseconds]
  if {$mode eq "keep"} {

    # ROUTE WITH THE RULES IN FORCE
    # The router reads a rule net's wires back without the taper that the
    # flow's route gave its pin stubs, so a fresh session sees spacing
    # markers of its own there before any edit (44 on the tiny block). Its
    # repair iterations would rip those clock nets up. The route is stepped
    # through the router's own schedule of costs instead, each step in its
    # incremental mode, which never rips up a net that had wires when the
    # session began. Only the pass's nets are routed, with every rule in
    # force, and the steps end once no marker but a Recheck touches them.
    # The router writes the report of each step from the second step on.
    detailed_route -single_step_dr -verbose 1 -output_drc $drc_report -drc_report_iter_step 1
    set steps 0
    for {set step 0} {$step <= $last_iteration} {incr step} {
      if {$step < 3} {
        set arguments [list 7 [lindex {0 -2 -5} $step] 3 8 [expr {$step ? 8 : 0}] 8 0.95 3 1]
      } else {
        set arguments [list 7 [expr {-(($step - 3) % 7)}] 8 [expr {$step < 10 ? 8 : 16}] 32 16 0.95 3 0]
      }
      drt::step_dr {*}$arguments
      incr steps
      if {[drt::detailed_route_num_drvs] == 0} {
        break
      }
      set step_report $drc_report-$step.rpt
      if {$step == 0} {
        continue
      }
      set left 0
      foreach marker [read_markers $step_report] {
        if {[lindex $marker 0] eq "Recheck"} {
          continue
        }
        foreach source [lindex $marker 1] {
          set name [string range $source [expr {[string first : $source] + 1}] end]
          if {[dict exists $touched $name] || [string match $cell_prefix* $name]} {
            incr left
            break
          }
        }
      }
      file delete $step_report
      if {!$left} {
        break
      }
    }
    drt::step_end
    puts "hodden repair-hold: rules kept in force on [dict size $rule_nets] nets for the route, $steps router steps"
  } else {

    # ROUTE WITH A RULE OF THE PASS'S OWN
    # Used when the stepped route leaves markers on the pass's nets. The
    # rule nets' rules come off, so that their wires read back raise no
    # marker, and every net that the pass routes gets a rule whose spacing
    # on each layer is the widest of the block's rules there. A net routed
    # afresh that has a rule of its own keeps it.
    set own_rule [$block findNonDefaultRule hodden_hold_spacing]
    if {$own_rule eq "NULL"} {
      set own_rule [odb::dbTechNonDefaultRule_create $block hodden_hold_spacing]
    }
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] ne "ROUTING"} {
        continue
      }
      set spacing [$layer getSpacing]
      foreach rule [$block getNonDefaultRules] {
        if {$rule ne $own_rule && [set layer_rule [$rule getLayerRule $layer]] ne "NULL"} {
          set spacing [expr {max($spacing, [$layer_rule getSpacing])}]
        }
      }
      set layer_rule [$own_rule getLayerRule $layer]
      if {$layer_rule eq "NULL"} {
        set layer_rule [odb::dbTechLayerRule_create $own_rule $layer]
      }
      $layer_rule setWidth [$layer getWidth]
      $layer_rule setSpacing $spacing
    }
    set unruled 0
    dict for {name rule} $rule_nets {
      if {![dict exists $touched $name]} {
        [$block findNet $name] setNonDefaultRule NULL
        incr unruled
      }
    }
    set ruled 0
    dict for {name net} $touched {
      if {![dict exists $rule_nets $name]} {
        $net setNonDefaultRule $own_rule
        incr ruled
      }
    }
    puts "hodden repair-hold: rules taken off $unruled nets for the route, hodden_hold_spacing on $ruled nets of the pass"
    detailed_route -verbose 1 -output_drc $drc_report -droute_end_iter $last_iteration
  }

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
  puts "hodden repair-hold: detailed route [expr {[clock milliseconds] - $route_start}] ms"

  # RULES BACK
  # The pass's own rule stays defined in the block, because the new wires'
  # paths name it, but no net keeps it.
  if {$mode eq "own"} {
    dict for {name net} $touched {
      if {![dict exists $rule_nets $name]} {
        $net setNonDefaultRule NULL
      }
    }
    dict for {name rule} $rule_nets {
      [$block findNet $name] setNonDefaultRule $rule
    }
  }

  # GEOMETRY AFTER THE ROUTE
  # A net counts as rerouted when its rectangles differ, as a net moved one
  # track over keeps its wire count. A rule net that changed, whether the
  # pass routed it or the router's repair iterations ripped it up, is
  # checked against every other net's wires at its rule's spacing.
  set after [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set after [$net getName] [wire_rectangles $net]
    }
  }
  set rerouted {}
  set moved_rules {}
  dict for {name rectangles} $before {
    set now [expr {[dict exists $after $name] ? [dict get $after $name] : {}}]
    if {$now eq $rectangles} {
      continue
    }
    if {[dict exists $rule_nets $name]} {
      lappend moved_rules $name
    } elseif {![dict exists $touched $name]} {
      lappend rerouted $name
    }
  }
  dict for {name rule} $rule_nets {
    if {![dict exists $before $name] && [dict exists $after $name]} {
      lappend moved_rules $name
    }
  }
  set moved [dict create]
  foreach name $rerouted {
    dict set moved $name 1
  }
  if {[llength $moved_rules]} {
    index_wiring $after
  }
  set rule_failures 0
  foreach name $moved_rules {
    set old [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
    set new [expr {[dict exists $after $name] ? [dict get $after $name] : {}}]
    lassign [rule_net_verdict $name $old $new [dict get $rule_nets $name]] passed verdict
    incr rule_failures [expr {!$passed}]
    puts "hodden repair-hold: rule net rerouted $name, $verdict"
  }
  puts "hodden repair-hold: [llength $moved_rules] rule nets rerouted, $rule_failures of them inside their rule's spacing"

  # A fresh detailed-routing session finds violations of its own on nets
  # that the flow routed (on the pin stubs of rule nets above all), so the
  # violations are split by whether they touch an edited or rerouted net or
  # an added cell.
  set violations [llength $markers]
  set own 0
  set on_rules 0
  foreach marker $markers {
    set mine 0
    set rules_only 1
    foreach source [lindex $marker 1] {
      set name [string range $source [expr {[string first : $source] + 1}] end]
      if {[dict exists $touched $name] || [dict exists $moved $name] || [string match $cell_prefix* $name]} {
        set mine 1
      }
      if {[string match net:* $source] && ![dict exists $rule_nets $name]} {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
          set rules_only 0
        }
      }
    }
    incr own $mine
    incr on_rules [expr {!$mine && $rules_only}]
  }
  puts "hodden repair-hold: $violations routing violations after the ECO route, $own on edited nets or cells"
  puts "hodden repair-hold: $on_rules routing violations on rule nets, supply nets and cells alone"
  if {$mode eq "keep" && $own} {
    refuse E_RULE_ROUTE "the route with the rules in force left $own violations on the pass's nets or cells\
after $steps router steps"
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
