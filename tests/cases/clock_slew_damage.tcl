# Weaken the clock driver one level above an SRAM on a copy of a routed database
#
# The first SRAM's clock pin is driven by a buffer of the clock tree. The
# driver of that buffer's input net, which also drives other tree buffers,
# takes the weakest buffer of the kit. The nets and their wiring stay, so the
# database's parasitics still apply, and the transition at the loads of that
# net, the SRAM's clock buffer among them, rises over the clock-path limit.

read_db $::env(SLEW_DB)
set block [ord::get_db_block]
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
    lappend srams [$inst getName]
  }
}
set sram [$block findInst [lindex [lsort $srams] 0]]
set sram_driver [driver_of [[$sram findITerm A_CLK] getNet]]
if {$sram_driver eq "" || ![string match sg13g2_buf_* [[[$sram_driver getInst] getMaster] getName]]} {
  puts "FAIL: clock slew damage: the clock of [$sram getName] comes from no buffer"
  exit 1
}
set parent [driver_of [[[$sram_driver getInst] findITerm A] getNet]]
if {$parent eq "" || ![string match sg13g2_buf_* [[[$parent getInst] getMaster] getName]]} {
  puts "FAIL: clock slew damage: the clock buffer of [$sram getName] is fed by no buffer"
  exit 1
}
[$parent getInst] swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
puts "Weakened [[$parent getInst] getName] to sg13g2_buf_1, which feeds [[$sram_driver getInst] getName],\
  the clock buffer of [$sram getName]"
write_db $::env(DAMAGED_DB)
