source [file dirname [info script]]/common.tcl

# Input of a repair stage's edit (flow/eco_stage.py)
# A database that the repair stage's routing sessions wrote keeps guides only
# on the nets those sessions routed (flow/eco_route.tcl removes the others).
# The repair stage (flow/eco.tcl) starts an incremental global route, which
# needs the routes of the whole block, so every other net takes its guides
# from the database that the repair stage's edit wrote, with the guide's
# flags: without its pin flag (isConnectedToTerm), the resizer's global
# route tree of a copied net misses the pin (RSZ-0074 on the first try of
# this stage, which copied from the repeater stage's database, where
# flow/eco_clock.tcl had copied the guides without their flags). Wires and
# placement are not changed.
#   GUIDES_DB    routed database (read)
#   GUIDES_FROM  database whose guides are copied (read)
#   GUIDES_OUT   database written
load_stage $::env(GUIDES_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set guided [odb::dbDatabase_create]
odb::read_db $guided $::env(GUIDES_FROM)
set guided_block [[$guided getChip] getBlock]
set copied 0
set missing 0
set to_pins 0
set unguided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getGuides]] > 0} {
    continue
  }
  incr unguided
  set source [$guided_block findNet [$net getName]]
  if {$source eq "NULL" || [llength [$source getGuides]] == 0} {
    if {[$net getWire] ne "NULL"} {
      incr missing
      puts "copy_guides: no guides for routed net [$net getName]"
    }
    continue
  }
  foreach guide [$source getGuides] {
    set via [$guide getViaLayer]
    if {$via ne "NULL"} {
      set via [$tech findLayer [$via getName]]
    }
    set copy [odb::dbGuide_create $net [$tech findLayer [[$guide getLayer] getName]] $via \
      [$guide getBox] [$guide isCongested]]
    $copy setIsConnectedToTerm [$guide isConnectedToTerm]
    $copy setIsJumper [$guide isJumper]
    if {[$guide isConnectedToTerm]} {
      incr to_pins
    }
  }
  incr copied
}
odb::dbDatabase_destroy $guided
puts "copy_guides: guides of $copied nets copied"
# A database that a stage passed through still has the guides of every net.
if {$unguided > 0} {
  check {$copied > 0} "guides are copied ($copied nets)"
  check {$to_pins > 0} "copied guides keep their pin flags ($to_pins at pins)"
}
check {$missing == 0} "every routed net has guides ($missing without)"
if {$failures > 0} {
  exit 1
}
write_db $::env(GUIDES_OUT).tmp
file rename -force $::env(GUIDES_OUT).tmp $::env(GUIDES_OUT)
puts "copy_guides: $::env(GUIDES_OUT) written"
