# Damaged scan netlists for the shift simulation

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set out_dir $::env(DAMAGE_DIR)
file mkdir $out_dir

# Leave fill and decap cells out of the written netlists
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}

proc scan_flop {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"}]
}

# Find a link where one flop's Q feeds the next flop's SCD directly
set links {}
foreach inst [$block getInsts] {
  if {![scan_flop $inst]} {
    continue
  }
  set net [[$inst findITerm SCD] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [[$driver getMTerm] getName] eq "Q" && [scan_flop [$driver getInst]]} {
    lappend links [list [$driver getInst] $inst]
  }
  if {[llength $links] >= 100} {
    break
  }
}
if {[llength $links] < 100} {
  utl::error CHK 1 "found only [llength $links] direct chain links"
}
lassign [lindex $links 50] previous victim
set previous_in [[$previous findITerm SCD] getNet]
set victim_scd [$victim findITerm SCD]
set victim_in [$victim_scd getNet]

# Skip one flop: the victim takes the scan input of the flop before it
puts "Rewiring [$victim getName]/SCD from [$victim_in getName] to [$previous_in getName]"
$victim_scd disconnect
$victim_scd connect $previous_in
write_verilog -remove_cells $physical $out_dir/broken_link.v
$victim_scd disconnect
$victim_scd connect $victim_in

# Hold one flop out of shift: its scan enable goes to a tie-low net
set tie_net NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_tielo"} {
    set tie_net [[$inst findITerm L_LO] getNet]
    break
  }
}
if {$tie_net eq "NULL"} {
  utl::error CHK 2 "no tie-low cell to borrow"
}
lassign [lindex $links 70] previous victim
set victim_sce [$victim findITerm SCE]
puts "Tying [$victim getName]/SCE to [$tie_net getName]"
$victim_sce disconnect
$victim_sce connect $tie_net
write_verilog -remove_cells $physical $out_dir/scan_enable_low.v
