source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/leaf_guides.tcl
source [file dirname [info script]]/clock_leaves.tcl
source [file dirname [info script]]/eco_common.tcl
source [file dirname [info script]]/eco_edit.tcl

# Repair on the routed database
# Slew, capacitance, setup and hold are repaired once more on parasitics
# extracted from the routed wires. Only new, resized and moved cells are
# placed again, and only the nets whose pins changed lose their wires, so the
# router routes those alone and keeps every other wire.
open_routed $::env(ECO_DB) $::env(ECO_SPEF)
set block [ord::get_db_block]

report_misses "before repair"
set before [cell_snapshot $block]

# The router's state of the whole block is built before the edits, so
# that the edited nets get new guides beside the unchanged ones.
global_route -start_incremental

# Clock drivers sized to the routed wires
# The tree stage sizes its drivers for 55 ps at SS on placement parasitics.
# On the extracted wires of run close-b the loads of five clock nets saw 68 to
# 99 ps at SS, and sign-off read 62.6 ps at TT (limit 60) at four register
# clock pins of one of them, behind a BUFx8. Each driver whose loads see more
# than 60 ps at SS on the extracted wires takes the next larger cell, in
# rounds; the parasitics stay those of the routed wires. The timing repairs
# below see the clock arrivals that this gives.
size_clock_drivers 60.0 3 {}

# The margins are small: the wires that stay keep their parasitics, and the
# rerouted nets are short.
repair_design -slew_margin 10 -cap_margin 10
set cells [cell_masters $block]
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin 5 -max_utilization 70 -max_buffer_percent 5

# Slew is repaired again only when the timing repairs changed a cell. After
# repairs that changed nothing, on the final database of run rebuild-c, this
# second repair_design stopped with RSZ-0074 on a net that no stage had
# touched.
if {[cell_masters $block] ne $cells} {
  repair_design -slew_margin 10 -cap_margin 10
}

legalize_changed $block $before
lassign [changed_nets $block $before] touched boxes
if {[dict size $touched] == 0} {
  puts "eco: nothing to repair"
  exit 0
}

# The nets of the neighbours are routed again too: a new or moved cell
# changes the pin access of the cells that abut it. Run eco-f reached 2 um
# (about seven rows up and down, 5,066 cells); the reach is now 0.2 um, the
# abutting cells in the row and the rows above and below.
set touched [add_neighbour_nets $block $touched $boxes 0.2]

# Nets named in flow/eco_nets.txt are routed again too, each for the reason
# given there (a rule that the detailed router does not check).
set stream [open [file dirname [info script]]/eco_nets.txt]
set listed 0
foreach line [split [read $stream] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set name [lindex [split $line] 0]
  if {[$block findNet $name] eq "NULL"} {
    error "eco: no net $name (flow/eco_nets.txt)"
  }
  dict set touched $name 1
  incr listed
}
close $stream
puts "eco: $listed nets listed in flow/eco_nets.txt routed again"

finish_edit $block $touched
if {$failures > 0} {
  exit 1
}
write_stage 5_3_eco_guided
