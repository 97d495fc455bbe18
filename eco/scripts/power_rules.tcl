# Cell rules of the power-recovery ECO, shared by its edit and its attempts:
# which cells keep their masters, the smaller cells of a kind, and the
# slack and limit queries

# Cells that keep their masters
proc kept_cell {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  set inst_name [$inst getName]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return "block or physical"
  }
  if {[regexp {^sg13g2_(s?df|sdf|dlh|dll|sed)} $name]} {
    return register
  }
  if {[regexp {^sg13g2_(s?lgcp|tie|antenna|fill|decap)} $name]} {
    return "clock gate, tie or physical"
  }
  if {[regexp {^(clkbuf|clkload|delaybuf|clock_split|clkinv)} $inst_name]} {
    return "clock tree cell"
  }
  if {[regexp {(^|/)hold\d+$} $inst_name]} {
    return "hold buffer"
  }
  # Cells that the earlier ECOs added by name: the test-mode ECO's buffer
  # that mends capture-mode hold, which the functional mode does not time,
  # and the register port ECO's gates
  if {[regexp {(^|/)(capture_hold|regport_eco\w*)$} $inst_name]} {
    return "added by name in an earlier ECO"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      return "on a clock net"
    }
    if {[llength [$net getBTerms]]} {
      return "on a port net"
    }
    # A cell that drives a scan input keeps its cell: shift hold stays as released
    if {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {[[$other getMTerm] getName] in {SCD SCE}} {
          return "driving a scan input"
        }
      }
    }
  }
  return ""
}

# Smaller cells of the same kind, smallest first
proc smaller_masters {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(sg13g2_.+)_(\d+)$} $name -> base drive]} {
    return {}
  }
  set own_area [[$inst getMaster] getWidth]
  set found {}
  foreach lib_cell [get_lib_cells -quiet */${base}_*] {
    set other [get_name $lib_cell]
    if {![regexp "^${base}_\\d+\$" $other] || $other in $::dont_use_cells} {
      continue
    }
    set master [[ord::get_db] findMaster $other]
    if {$master eq "NULL" || [$master getWidth] >= $own_area} {
      continue
    }
    lappend found [list [$master getWidth] $other]
  }
  set names {}
  foreach item [lsort -unique -integer -index 0 $found] {
    lappend names [lindex $item 1]
  }
  return $names
}

proc output_pin {inst} {
  return [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"]
}

proc pin_slack {pin kind} {
  set slack [get_property $pin slack_$kind]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} {
    return 1e30
  }
  return $slack
}

# The pins that break a slew or capacitance limit (or fanout, with -fanout)
# report_check_types prints its report: catch it in a string
proc limit_report {args} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance {*}$args -violators
  return [sta::redirect_string_end]
}
proc limit_pins {} {
  set pins {}
  foreach line [split [limit_report] "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin_name]} {
      lappend pins $pin_name
    }
  }
  return [lsort -unique $pins]
}
