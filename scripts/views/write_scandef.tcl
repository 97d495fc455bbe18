# Scan chain description of a database

set final_db $::env(SCANDEF_DB)
set scandef_file $::env(SCANDEF_FILE)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set chain_count 8
set start [clock seconds]

proc fail {message} {
  puts "FAIL: scandef: $message"
  exit 1
}

if {![file isfile $final_db]} {
  fail "missing $final_db"
}
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_db $final_db
set block [ord::get_db_block]

# Sort masters into scan flops, buffers and inverters
# The kit's scan flops are the masters with SCD and SCE pins. A chain link
# may pass hold buffers and inverters, which the library marks as such.
set kinds [dict create]
proc master_kind {master} {
  set name [$master getName]
  if {![dict exists $::kinds $name]} {
    set kind other
    if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
      set kind flop
    } else {
      set cell [lindex [get_lib_cells -quiet */$name] 0]
      if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        set kind buffer
      }
    }
    dict set ::kinds $name $kind
  }
  return [dict get $::kinds $name]
}

# Follow a net through buffers to scan inputs and scan outputs
proc chain_loads {net} {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*\]} [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [master_kind [$inst getMaster]]
      if {$kind eq "flop" && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {$kind eq "buffer"} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Trace a clock pin back through buffers and clock gates to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return unknown
}

# Trace each chain from its scan input
# Every flop must hand on to exactly one next flop or to the chain's own scan
# output, through exactly one of its outputs.
set chains {}
set total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL"} {
    fail "no port scan_in\[$chain\]"
  }
  set next [chain_loads [$scan_in getNet]]
  set flops {}
  set clocks [dict create]
  set visited [dict create]
  while {1} {
    if {[llength $next] != 1} {
      set where [expr {[llength $flops] ? [lindex $flops end 0] : "scan_in\[$chain\]"}]
      fail "chain $chain: after [llength $flops] flops, $where reaches [llength $next] scan inputs or outputs"
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at $item"
      }
      break
    }
    set name [$item getName]
    if {[dict exists $visited $name]} {
      fail "chain $chain loops at $name"
    }
    dict set visited $name 1
    set out_pin ""
    set next {}
    foreach output [$item getITerms] {
      if {![$output isOutputSignal]} {
        continue
      }
      set loads [chain_loads [$output getNet]]
      if {[llength $loads]} {
        if {$out_pin ne ""} {
          fail "chain $chain: $name hands on through both $out_pin and [[$output getMTerm] getName]"
        }
        set out_pin [[$output getMTerm] getName]
        set next $loads
      }
    }
    if {$out_pin eq ""} {
      fail "chain $chain: $name hands on to nothing"
    }
    lappend flops [list $name $out_pin]
    dict incr clocks [clock_port [$item findITerm CLK]]
  }
  if {[dict size $clocks] != 1} {
    fail "chain $chain is clocked from [dict keys $clocks]"
  }
  set clock [lindex [dict keys $clocks] 0]
  puts [format "Chain %d: %d flops on %s" $chain [llength $flops] $clock]
  lappend chains [list $chain $clock $flops]
  incr total [llength $flops]
}

# Count the scan flops on no chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[master_kind [$inst getMaster]] eq "flop"} {
    incr scan_flops
  }
}
if {$scan_flops != $total} {
  fail "$scan_flops scan flops in the database, $total on the chains"
}

# Write the chains in DEF order, scan input first
# Each clock is a partition of its own, so that a reordering tool swaps flops
# only between chains on the same clock, and MAXBITS holds every chain at its
# present length.
file mkdir [file dirname $scandef_file]
set stream [open $scandef_file.new w]
puts $stream "# Scan chains of [$block getName]"
puts $stream "# Written from [file normalize $final_db]"
puts $stream "VERSION 5.8 ;"
puts $stream "DIVIDERCHAR \"[$block getHierarchyDelimiter]\" ;"
puts $stream "BUSBITCHARS \"\[\]\" ;"
puts $stream "DESIGN [$block getName] ;"
puts $stream ""
puts $stream "SCANCHAINS $chain_count ;"
foreach entry $chains {
  lassign $entry chain clock flops
  puts $stream "# [llength $flops] flops on $clock"
  puts $stream "- chain_$chain"
  puts $stream "  + PARTITION $clock MAXBITS [llength $flops]"
  puts $stream "  + START PIN scan_in\[$chain\]"
  puts $stream "  + ORDERED"
  foreach flop $flops {
    lassign $flop name out_pin
    puts $stream "    $name ( IN SCD ) ( OUT $out_pin )"
  }
  puts $stream "  + STOP PIN scan_out\[$chain\] ;"
}
puts $stream "END SCANCHAINS"
puts $stream ""
puts $stream "END DESIGN"
close $stream
file rename -force $scandef_file.new $scandef_file
puts [format "Wrote %s with %d flops on %d chains in %d s" $scandef_file $total $chain_count \
  [expr {[clock seconds] - $start}]]
