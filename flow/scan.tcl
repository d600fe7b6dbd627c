# ---------------------------------------------------------------------------
# scan.tcl   Scan flop replacement ahead of the power grid
# ---------------------------------------------------------------------------

source flow/common.tcl

load_stage floorplan

# scan_replace must run before the grid is built: on this kit it crashes
# once the grid exists.
scan_replace

# Every scan enable follows scan_en. Scan inputs stay open until the chains
# are stitched by location after global placement.
set block   [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]
set flops 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || [$inst findITerm D] eq "NULL"} {
    continue
  }
  $enable connect $scan_en
  incr flops
}

set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL" && [$inst findITerm SCE] eq "NULL"} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
if {[llength $plain]} {
  puts [join [lrange $plain 0 20] "\n"]
  error "[llength $plain] flops have no scan equivalent"
}

puts "scan flops: $flops"
write_stage scan
