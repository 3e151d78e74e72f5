# The scan enable reaches every flop and clock gate, some 18,000 pins.
# repair_design spends most of an hour on a net of that size, so the tree is
# built here from placed loads: groups of at most 20 neighbouring pins, each
# with a BUFx4 at its centre, level by level up to the port buffer.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set group_size 20

set port_net [[$block findBTerm scan_en] getNet]
set root_net {}
foreach pin [$port_net getITerms] {
  set inst [$pin getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    set root_net [[$inst findITerm Y] getNet]
  }
}
if {$root_net eq ""} {
  error "scan_enable_tree: scan_en has no port buffer"
}

proc pin_centre {pin} {
  set box [[$pin getInst] getBBox]
  return [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Loads are cut into columns west to east and each column into runs
# south to north, so every group is a compact patch.
proc neighbour_groups {loads size} {
  set group_count [expr {([llength $loads] + $size - 1) / $size}]
  set columns [expr {max(1, int(round(sqrt($group_count))))}]
  set loads [lsort -integer -index 1 $loads]
  set groups {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * [llength $loads] / $columns}]
    set last [expr {($column + 1) * [llength $loads] / $columns - 1}]
    set slice [lsort -integer -index 2 [lrange $loads $first $last]]
    for {set start 0} {$start < [llength $slice]} {incr start $size} {
      lappend groups [lrange $slice $start [expr {$start + $size - 1}]]
    }
  }
  return $groups
}

set loads {}
foreach pin [$root_net getITerms] {
  if {[$pin isInputSignal]} {
    lappend loads [pin_centre $pin]
  }
}
set load_count [llength $loads]

set level 0
set buffers 0
while {[llength $loads] > $group_size} {
  set drivers {}
  set index 0
  foreach group [neighbour_groups $loads $group_size] {
    set name "scan_enable_tree_${level}_$index"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach load $group {
      lassign $load pin load_x load_y
      $pin disconnect
      $pin connect $net
      incr x $load_x
      incr y $load_y
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend drivers [pin_centre [$buffer findITerm A]]
    incr index
    incr buffers
  }
  foreach driver $drivers {
    [lindex $driver 0] connect $root_net
  }
  set loads $drivers
  incr level
}
puts "scan_enable_tree: $load_count pins under $buffers buffers in $level levels"
