source [file dirname [info script]]/common.tcl

load_stage $::env(PICTURE_DB)

set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [string tolower [$master getType]]
  if {[string match "core_*" $kind] || [$master isFiller]} {
    continue
  }
  set box [$inst getBBox]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]"
}
close $out
