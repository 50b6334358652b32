read_db $::env(RULE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out [open $::env(RULE_DUMP) w]

# LAYERS AND RULES
set routing {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing $layer
    puts $out "LAYER [$layer getName] [$layer getDirection] [$layer getWidth] [$layer getSpacing] [$layer getPitch]"
  }
}
puts $out "BLOCK [$block getName] [$block getDefUnits]"
foreach rule [$block getNonDefaultRules] {
  foreach layer $routing {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      puts $out "RULE [$rule getName] [$layer getName] [$layer_rule getWidth] [$layer_rule getSpacing]"
    }
  }
}

# WIRES
# The path iterator leaves out patches (RECT entries), and the decoder cannot
# return their corners to Tcl, so they are read from the wire's own data.
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set rule [$net getNonDefaultRule]
  set rule_name [expr {$rule eq "NULL" ? "-" : [$rule getName]}]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts $out "NET [$net getName] $rule_name [$net getSigType] 0"
    continue
  }
  puts $out "NET [$net getName] $rule_name [$net getSigType] [$wire length]"

  $decoder begin $wire
  while {[set opcode [$decoder next]] != 12} {
    switch $opcode {
      0 - 1 - 2 - 3 - 6 - 7 {
        set layer [[$decoder getLayer] getName]
      }
      4 {
        lassign [$decoder getPoint] x y
      }
      5 {
        lassign [$decoder getPoint_ext] x y
      }
      8 {
        set index [$decoder getJunctionId]
        set corners {}
        for {set i 0} {$i < 4} {incr i} {
          lappend corners [$wire getData [expr {$index + $i}]]
        }
        lassign $corners x1 y1 x2 y2
        puts $out "PATCH $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]"
      }
    }
  }

  $paths begin $wire
  while {[$paths getNextPath $path]} {
    set point [$path cget -point]
    set x [$point getX]
    set y [$point getY]
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set end [$path_shape cget -point]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [lsearch -exact $routing $layer] >= 0} {
            puts $out "VIA [$layer getName] [expr {[$end getX] + [$box xMin]}] [expr {[$end getY] + [$box yMin]}]\
              [expr {[$end getX] + [$box xMax]}] [expr {[$end getY] + [$box yMax]}]"
          }
        }
      } else {
        puts $out "SEG [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]\
          $x $y [$end getX] [$end getY]"
      }
      set x [$end getX]
      set y [$end getY]
    }
  }
}
close $out
