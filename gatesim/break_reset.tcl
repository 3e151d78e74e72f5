# The flop behind output GATESIM_BROKEN_OUTPUT loses its reset: its D input
# is taken from an inverter on its own QN, so it holds its power-up state.
set port_name $::env(GATESIM_BROKEN_OUTPUT)
set block [ord::get_db_block]

set port [$block findBTerm $port_name]
if {$port eq "NULL"} {
  error "break_reset: no port $port_name"
}

# back through the port buffer and inverters to the flop
set net [$port getNet]
set flop ""
for {set step 0} {$step < 4 && $flop eq ""} {incr step} {
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    }
  }
  if {$driver eq ""} {
    error "break_reset: net [$net getName] has no driver"
  }
  set master [[$driver getMaster] getName]
  if {[string match SDFH* $master]} {
    set flop $driver
  } elseif {[string match BUF* $master] || [string match INV* $master]} {
    set net [[$driver findITerm A] getNet]
  } else {
    error "break_reset: $port_name is driven through $master [$driver getName]"
  }
}
if {$flop eq ""} {
  error "break_reset: no flop within four cells of $port_name"
}

set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_L] "${port_name}_hold_inverter"]
set held [odb::dbNet_create $block "${port_name}_hold"]
[$inverter findITerm A] connect [[$flop findITerm QN] getNet]
[$inverter findITerm Y] connect $held
[$flop findITerm D] disconnect
[$flop findITerm D] connect $held
puts "break_reset: [$flop getName] behind $port_name now holds its state"
