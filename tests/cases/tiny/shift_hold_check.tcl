foreach name {CHECK_DB CHECK_LIBERTY CHECK_SDC CHECK_RULES CHECK_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "CHECK\terror\t$name is not set"
    exit 2
  }
}
file mkdir $::env(CHECK_WORK)

# LIBERTY
# The clock gate's open-gate arc carries a when condition that OpenSTA
# cannot prove, so the gated registers would not be timed. The arc is made
# unconditional in a copy, as sign-off does.
suppress_message STA 1212
foreach path $::env(CHECK_LIBERTY) {
  if {[string match *SEQ* [file tail $path]]} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    set count [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
    set path [file join $::env(CHECK_WORK) [file tail $path]]
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
    puts "CHECK\tgate_conditions\t$count"
  }
  read_liberty $path
}

# PARASITICS
read_db $::env(CHECK_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(CHECK_RULES)
set spef [file join $::env(CHECK_WORK) check.spef]
write_spef $spef
read_spef $spef

# CONSTRAINTS
set ::clock_tree_built 1
source $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef

# HOLD AT SCAN ENDPOINTS
set block [ord::get_db_block]
set wanted [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
    dict set wanted "[$inst getName]/SI" 1
  }
}
set_cmd_units -time ns
set timed 0
set misses 0
set worst 1e9
foreach end [sta::find_timing_paths -path_delay min -group_path_count 100000] {
  set pin [$end pin]
  set name [get_full_name $pin]
  set odb_name [expr {[$pin is_top_level_port] ? $name : [[sta::sta_to_db_pin $pin] getName]}]
  set odb_name [string map {: /} $odb_name]
  if {[dict exists $wanted $odb_name]} {
    dict unset wanted $odb_name
  } elseif {![string match scan_out* $name]} {
    continue
  }
  incr timed
  set slack [expr {[$end slack] * 1e12}]
  set worst [expr {min($worst, $slack)}]
  if {$slack < 0} {
    incr misses
    puts "CHECK\tmiss\t$name\t[format %.3f $slack]"
  }
}
puts "CHECK\tsummary\ttimed $timed\tuntimed [dict size $wanted]\tmisses $misses\tworst_ps [format %.3f $worst]"
if {[dict size $wanted] > 0} {
  puts "CHECK\tuntimed\t[lindex [dict keys $wanted] 0]"
}
exit [expr {$misses > 0 || [dict size $wanted] > 0 ? 1 : 0}]
