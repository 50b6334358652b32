source [file join [file dirname [info script]] dump_netlist.tcl]

# DESIGN
foreach liberty $judge_liberty {
  read_liberty $liberty
}
read_db $judge_db
read_sdc $judge_sdc
judge_dump_netlist $judge_out/netlist.tsv

# CELL CLASSES
set classes [open $judge_out/cells.tsv]
while {[gets $classes line] >= 0} {
  lassign [split $line "\t"] kind master first second
  set class($master) [list $kind $first $second]
}
close $classes

# SHIFT CLOCK
set shift_clock ""
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    if {[get_full_name $source] eq $judge_shift_port} {
      set shift_clock $clock
    }
  }
}
if {$shift_clock eq ""} {
  error "no clock is defined on the shift clock port $judge_shift_port"
}
set shift_name [get_name $shift_clock]
set inverted($shift_name) 0

# CLOCK GATES
# OpenSTA passes no edge through a gate whose enable is held at 1, so each
# gate output gets a combinational generated clock. Its sense is set from
# the arrivals at the gate's clock pin, because the generated clock does not
# follow an inverting source path on its own.
set out [open $judge_out/timing.tsv w]
puts $out "S\t$shift_name\t[$shift_clock period]\t[join [$shift_clock waveform] \t]"

set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[info exists class($master)] && [lindex $class($master) 0] eq "G"} {
    lappend gates [list [$inst getName] [lindex $class($master) 1] [lindex $class($master) 2]]
  }
}

foreach clock [all_clocks] {
  if {![$clock is_generated]} {
    continue
  }
  foreach source [$clock sources] {
    # a generated clock on a port (a forwarded clock) belongs to no gate
    if {[$source is_top_level_port]} {
      continue
    }
    set owner [sta::sta_to_db_inst [$source instance]]
    foreach gate $gates {
      if {[lindex $gate 0] eq [$owner getName]} {
        puts $out "D\t[get_name $clock]\t[lindex $gate 0]"
        delete_generated_clock $clock
        break
      }
    }
  }
}

set gate_index 0
set pending $gates
while {[llength $pending] > 0} {
  set waiting {}
  foreach gate $pending {
    lassign $gate name clock_pin output_pin
    set instance [sta::find_instance $name]
    set pin [$instance find_pin $clock_pin]
    sta::redirect_string_begin
    sta::report_arrival $pin
    set arrivals [sta::redirect_string_end]
    set senses {}
    foreach line [split $arrivals "\n"] {
      if {![regexp {^\((\S+) ([\^v])\) r (\S+) f (\S+)} $line -> clock edge rise fall]} {
        continue
      }
      if {![info exists inverted($clock)] || [string match "-*" $rise]} {
        continue
      }
      # Edge of the shift clock that raises this pin
      lappend senses [expr {($edge eq "v") ^ $inverted($clock)}]
    }
    set senses [lsort -unique $senses]
    if {[llength $senses] == 0} {
      lappend waiting $gate
      continue
    }
    if {[llength $senses] > 1} {
      puts $out "W\t$name\tclock pin sees the shift clock in both senses"
      continue
    }
    set clock_name chaincheck_gate_[incr gate_index]
    set options [list -name $clock_name -combinational -master_clock $shift_clock \
                   -source [$shift_clock sources] -add]
    if {[lindex $senses 0]} {
      lappend options -invert
    }
    create_generated_clock {*}$options [$instance find_pin $output_pin]
    set inverted($clock_name) [lindex $senses 0]
    puts $out "G\t$clock_name\t$name\t[lindex $senses 0]"
  }
  if {[llength $waiting] == [llength $pending]} {
    foreach gate $waiting {
      puts $out "W\t[lindex $gate 0]\tno shift clock reaches the clock pin"
    }
    break
  }
  set pending $waiting
}

# SCAN ENDPOINTS
set endpoints {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![info exists class($master)]} {
    continue
  }
  lassign $class($master) kind data_pin
  if {$kind eq "S" || $kind eq "L"} {
    set pin [[sta::find_instance [$inst getName]] find_pin $data_pin]
    if {$pin ne "NULL" && $pin ne ""} {
      lappend endpoints $pin
    }
  }
}

# PATHS
# One worst setup path to every SI and latch data pin. The start arrival
# gives the launch edge, the target clock edge the capture edge. For a latch
# data pin the target is the edge that opens the latch.
if {[llength $endpoints] > 0} {
  set count [expr {[llength $endpoints] + 10}]
  set path_ends [find_timing_paths -to $endpoints -path_delay max \
                   -group_path_count $count -endpoint_path_count 1]
  foreach path_end $path_ends {
    set path [$path_end path]
    set start [$path start_path]
    set edge [$path_end target_clk_edge]
    set target_path [$path_end target_clk_path]
    set target_pin ""
    if {$target_path ne "NULL" && $target_path ne ""} {
      set target_pin [get_full_name [$target_path pin]]
    }
    set fields [list E [get_full_name [$path_end pin]] [get_full_name [$start pin]] \
                  [$start arrival] [get_name [$edge clock]] [$edge transition] [$edge time] \
                  $target_pin [$path_end is_latch_check]]
    puts $out [join $fields \t]
  }
}
puts $out "END"
close $out
