# Picture frames around each new chain tail

read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {40 * $dbu}]

# Frame each named flop with the cut pin of its chain beside it
set file [open $::env(DFT_TAILS)]
foreach line [split [string trim [read $file]] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line chain name
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    puts "FAIL: $name is missing"
    exit 1
  }
  set box [$inst getBBox]
  set frame [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set frame [lmap value [list [expr {[lindex $frame 0] - $margin}] [expr {[lindex $frame 1] - $margin}] \
    [expr {[lindex $frame 2] + $margin}] [expr {[lindex $frame 3] + $margin}]] {expr {max(0, $value) / double($dbu)}}]
  set out [open $::env(FRAME_DIR)/dft_frame_$chain.txt w]
  puts $out $frame
  close $out
  puts "Chain $chain: frame $frame um around $name"
}
close $file
