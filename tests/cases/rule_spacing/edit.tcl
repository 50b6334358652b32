proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

# One straight wire on one layer for a net made here, with an optional
# non-default rule on its path.
proc new_net {name layer_name x1 y1 x2 y2 {rule_name ""}} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set net [odb::dbNet_create $block $name]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  if {$rule_name eq ""} {
    $encoder newPath $layer ROUTED
  } else {
    set rule [$block findNonDefaultRule $rule_name]
    $net setNonDefaultRule $rule
    $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
  }
  $encoder addPoint $x1 $y1
  $encoder addPoint $x2 $y2
  $encoder end
  return $net
}

# A block rule of the wire width with factor times the LEF spacing on
# every routing layer
proc own_rule {name factor} {
  set block [ord::get_db_block]
  set rule [odb::dbTechNonDefaultRule_create $block $name]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set layer_rule [odb::dbTechLayerRule_create $rule $layer]
    $layer_rule setWidth [$layer getWidth]
    $layer_rule setSpacing [expr {$factor * [$layer getSpacing]}]
  }
  return $rule
}

proc clear_rules {} {
  set cleared {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      lappend cleared [$net getName]
    }
  }
  return $cleared
}

# SHIFTED POINTS
# The wire is decoded entry by entry and encoded again in the same order,
# with every point inside the window moved by dx, dy. Vias, patches and
# rules follow their points, so the entry count is kept. Patch corners
# are read from the wire's data, because the decoder cannot return them
# to Tcl.
proc shift_points {name xl yl xh yh dx dy} {
  set net [find_net $name]
  set wire [$net getWire]
  set entries [$wire length]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set operations {}
  set moved 0
  while {[set opcode [$decoder next]] != 12} {
    switch $opcode {
      0 {
        set rule ""
        if {[$decoder peek] == 11} {
          $decoder next
          set rule [$decoder getRule]
        }
        lappend operations [list path [$decoder getLayer] [$decoder getWireType] $rule]
      }
      4 - 5 {
        if {$opcode == 4} {
          lassign [$decoder getPoint] x y
          set extension {}
        } else {
          lassign [$decoder getPoint_ext] x y extension
        }
        if {$x >= $xl && $x <= $xh && $y >= $yl && $y <= $yh} {
          incr x $dx
          incr y $dy
          incr moved
        }
        lappend operations [list point $x $y $extension]
      }
      6 {
        lappend operations [list via [$decoder getVia]]
      }
      7 {
        lappend operations [list tech_via [$decoder getTechVia]]
      }
      8 {
        set index [$decoder getJunctionId]
        set corners {}
        for {set i 0} {$i < 4} {incr i} {
          lappend corners [$wire getData [expr {$index + $i}]]
        }
        lappend operations [list rect {*}$corners]
      }
      default {
        error "net $name: wire entry $opcode is not copied"
      }
    }
  }
  if {$moved == 0} {
    error "net $name has no point in the window"
  }

  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach operation $operations {
    set arguments [lrange $operation 1 end]
    switch [lindex $operation 0] {
      path {
        lassign $arguments layer type rule
        if {$rule eq ""} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type $rule
        }
      }
      point {
        lassign $arguments x y extension
        if {$extension eq ""} {
          $encoder addPoint $x $y
        } else {
          $encoder addPoint $x $y $extension
        }
      }
      via {
        $encoder addVia {*}$arguments
      }
      tech_via {
        $encoder addTechVia {*}$arguments
      }
      rect {
        $encoder addRect {*}$arguments
      }
    }
  }
  $encoder end
  if {[$wire length] != $entries} {
    error "net $name: $entries wire entries became [$wire length]"
  }
  return $moved
}

proc set_rule {name rule_name} {
  set rule [[ord::get_db_block] findNonDefaultRule $rule_name]
  if {$rule eq "NULL"} {
    error "no rule $rule_name"
  }
  [find_net $name] setNonDefaultRule $rule
}

proc set_rule_spacing {rule_name layer_name spacing} {
  set rule [[ord::get_db_block] findNonDefaultRule $rule_name]
  set layer_rule [$rule getLayerRule [[ord::get_db_tech] findLayer $layer_name]]
  $layer_rule setSpacing $spacing
}
