package require json
source [file join [file dirname [info script]] netlist.tcl]

proc refuse {code message} {
  error "$code: $message"
}

foreach name {HODDEN_DB HODDEN_LIBERTY HODDEN_SDC HODDEN_SPEF HODDEN_CORNER HODDEN_OUT HODDEN_LIBRARY_JSON HODDEN_SPEC_JSON} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    refuse E_INPUT "$name is not set"
  }
}
set corner $::env(HODDEN_CORNER)
if {$corner ni {fast slow}} {
  refuse E_INPUT "HODDEN_CORNER is $corner, not fast or slow"
}
# The side is the fast corner's min and the slow corner's max unless
# HODDEN_SIDE names it, as it does for hold at the slow corner.
set side [expr {$corner eq "fast" ? "min" : "max"}]
if {[info exists ::env(HODDEN_SIDE)] && $::env(HODDEN_SIDE) ne ""} {
  set side $::env(HODDEN_SIDE)
  if {$side ni {min max}} {
    refuse E_INPUT "HODDEN_SIDE is $side, not min or max"
  }
}
set facts_below [expr {[info exists ::env(HODDEN_FACTS_BELOW)] ? $::env(HODDEN_FACTS_BELOW) : 0.0}]
set cell_prefix [expr {[info exists ::env(HODDEN_CELL_PREFIX)] ? $::env(HODDEN_CELL_PREFIX) : "hodden_hold_"}]

proc read_json {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return [json::json2dict $text]
}
set library [read_json $::env(HODDEN_LIBRARY_JSON)]
set spec [read_json $::env(HODDEN_SPEC_JSON)]

# LOAD
# The order follows sign-off: parasitics before the SDC, whose port budgets
# read clock arrivals, and again after it, because the timer keeps the
# reduced net models that it built while the SDC was read.
suppress_message STA 1212
foreach path $::env(HODDEN_LIBERTY) {
  read_liberty $path
}
read_db $::env(HODDEN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc read_parasitics {} {
  set divider [lindex [exec grep -m1 DIVIDER $::env(HODDEN_SPEF)] 1]
  sta::set_path_divider $divider
  read_spef $::env(HODDEN_SPEF)
  sta::set_path_divider /
}
read_parasitics

set ::clock_tree_built 1
if {[catch {uplevel #0 [list source $::env(HODDEN_SDC)]} message]} {
  refuse E_SDC "$::env(HODDEN_SDC): $message"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics

# SHIFT CLOCK
set shift_port [dict get $spec design shift_clock]
set shift_clock ""
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    if {[get_full_name $source] eq $shift_port} {
      set shift_clock [get_name $clock]
    }
  }
}
if {$shift_clock eq ""} {
  refuse E_SDC "no clock of $::env(HODDEN_SDC) is defined on port $shift_port"
}

# PARASITICS
# Every routed net with a load must be annotated, or the slacks would rest
# on wire-load guesses.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation \n] {
  dict set unannotated [string map {\\ {}} [string trim $line]] 1
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    if {[dict exists $unannotated [string map {\\ {}} [$term getName]]]} {
      refuse E_PARASITICS "net [$net getName] has no parasitics in $::env(HODDEN_SPEF)"
    }
  }
}

# OUTPUT
set channel [open $::env(HODDEN_OUT).tmp w]
fconfigure $channel -buffersize 1000000
proc emit {args} {
  puts $::channel [join $args \t]
}
proc um {value} {
  return [format %.4f [expr {double($value) / $::dbu}]]
}

set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
emit block [$block getName] [llength [$block getInsts]] $corner $shift_clock
emit core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]
emit site [um [[$row getSite] getWidth]] [um [[$row getSite] getHeight]]

# ENDPOINTS
# One path per endpoint, as sign-off reads them.
set_cmd_units -time ns -capacitance fF -resistance kohm
set start_time [clock milliseconds]
set candidates {}
foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
  set pin [$end pin]
  set slack [expr {[$end slack] * 1e9}]
  set name [get_full_name $pin]
  set master [expr {[$pin is_top_level_port] ? "-" : [[[$pin instance] cell] name]}]
  emit end $side [$end check_role] [$pin is_top_level_port] [format %.6f $slack] $name \
    [get_full_name [get_property $end startpoint]] $master
  if {$slack < $facts_below} {
    lappend candidates $pin
  }
}
puts "hodden repair-hold: $corner corner endpoints in [expr {[clock milliseconds] - $start_time}] ms"

# ENDPOINT FACTS
proc pin_xy {term} {
  set box [$term getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc owner_fields {term} {
  if {$term eq "" || [is_port $term]} {
    return {- - - - - 0}
  }
  set inst [$term getInst]
  lassign [$inst getOrigin] x y
  return [list [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] [$inst getOrient] [$inst isDoNotTouch]]
}

foreach pin $candidates {
  if {[$pin is_top_level_port]} {
    set term [$block findBTerm [get_full_name $pin]]
  } else {
    set term [sta::sta_to_db_pin $pin]
  }
  if {$term eq "NULL" || $term eq ""} {
    continue
  }
  set net [$term getNet]
  set driver [net_driver $net]
  set loads 0
  if {$net ne "NULL"} {
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  }
  set mterm [expr {[is_port $term] ? "-" : [[$term getMTerm] getName]}]
  emit pin [get_full_name $pin] [term_key $term] $mterm {*}[pin_xy $term] {*}[owner_fields $term] \
    [expr {$net eq "NULL" ? "-" : [$net getName]}] [expr {$net ne "NULL" && [$net isDoNotTouch]}] \
    [term_key $driver] {*}[owner_fields $driver] $loads
}

# CELLS OF EARLIER ROUNDS
foreach inst [$block getInsts] {
  if {[string match $cell_prefix* [$inst getName]]} {
    lassign [$inst getOrigin] x y
    emit cell [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] [$inst getOrient] [$inst getPlacementStatus]
  }
}

emit done
close $channel
file rename -force $::env(HODDEN_OUT).tmp $::env(HODDEN_OUT)
puts "hodden repair-hold: wrote $::env(HODDEN_OUT)"
