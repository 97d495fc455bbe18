# Trunk nets of the ECO

# The clock trunk nets that leave Metal4 and Metal5 in the released database
set trunk_eco_nets {
  u_capture/gated_clk
  clknet_6_24_0_clk_core_regs
  clknet_3_5_0_clk_core_regs
  clknet_6_44_0_clk_core_regs
  clknet_4_10_0_clk_core_regs
  clknet_5_21_0_clk_core_regs
  clknet_4_11_0_clk_core_regs
  clknet_5_23_0_clk_core_regs
  clknet_5_22_0_clk_core_regs
  clknet_6_27_0_clk_core_regs
  clknet_6_40_0_clk_core_regs
}

# Signal nets that the ECO reroutes with the trunks
# The released wiring of each passes a trunk pin so closely that no access to
# that pin keeps its spacing: with the net held, the router left one Metal2
# spacing marker between it and clknet_5_22_0_clk_core_regs at the input of
# clock_split_6, with pin windows of 1.0, 1.5 and 2.5 um alike.
set trunk_eco_neighbours {
  u_predistorter/_0400_
}

# Write a wire as a list of its path steps
# Patches (rectangles) are read from the wire's raw data, since the decoder
# returns their offsets only through output arguments that Tcl cannot take.
proc encode_wire {wire} {
  set rects {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend rects [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
    }
  }
  set steps {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    switch -- $opcode \
      $::odb::dbWireDecoder_PATH {
        lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } $::odb::dbWireDecoder_POINT {
        lappend steps [list point {*}[$decoder getPoint]]
      } $::odb::dbWireDecoder_POINT_EXT {
        lappend steps [list point {*}[$decoder getPoint_ext]]
      } $::odb::dbWireDecoder_TECH_VIA {
        lappend steps [list via [[$decoder getTechVia] getName]]
      } $::odb::dbWireDecoder_RECT {
        set rects [lassign $rects rect]
        lappend steps [list rect {*}$rect]
      } $::odb::dbWireDecoder_RULE {
        lset steps end [concat [lindex $steps end] rule]
      } $::odb::dbWireDecoder_END_DECODE {
        break
      } default {
        utl::error FLW 71 "Wire step $opcode of [[$wire getNet] getName] has no replay"
      }
  }
  return $steps
}

# Build a net's wire from its path steps, with the net's own layer rules
proc decode_wire {net steps} {
  set tech [ord::get_db_tech]
  set rule [$net getNonDefaultRule]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach step $steps {
    set args [lassign $step kind]
    switch -- $kind {
      path {
        lassign $args layer_name type with_rule
        set layer [$tech findLayer $layer_name]
        if {$with_rule eq "rule"} {
          $encoder newPath $layer $type [$rule getLayerRule $layer]
        } else {
          $encoder newPath $layer $type
        }
      }
      point {
        $encoder addPoint {*}$args
      }
      via {
        $encoder addTechVia [$tech findVia [lindex $args 0]]
      }
      rect {
        $encoder addRect {*}$args
      }
    }
  }
  $encoder end
  return $wire
}

# Shapes of a wire, as {via VIA x y x0 y0 x1 y1} or {wire LAYER x0 y0 x1 y1}
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via $via [$point getX] [$point getY] {*}$box]
      } else {
        lappend shapes [list wire [$shape getTechLayer] {*}$box]
      }
    }
  }
  return $shapes
}

# Wire length by layer in um, and the bounding box of the wiring
proc wire_figures {wire} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set lengths [dict create]
  set box {}
  foreach shape [wire_shapes $wire] {
    lassign [lrange $shape end-3 end] x0 y0 x1 y1
    if {![llength $box]} {
      set box [list $x0 $y0 $x1 $y1]
    }
    set box [list [expr {min([lindex $box 0], $x0)}] [expr {min([lindex $box 1], $y0)}] \
      [expr {max([lindex $box 2], $x1)}] [expr {max([lindex $box 3], $y1)}]]
    if {[lindex $shape 0] eq "via"} {
      continue
    }
    set layer [[lindex $shape 1] getName]
    if {![dict exists $lengths $layer]} {
      dict set lengths $layer 0.0
    }
    dict set lengths $layer [expr {[dict get $lengths $layer] + max($x1 - $x0, $y1 - $y0) / double($dbu)}]
  }
  return [list $lengths $box]
}
