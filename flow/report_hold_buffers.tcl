source [file dirname [info script]]/common.tcl

set hold_db $::env(HOLD_DB)
set expect_none [expr {[info exists ::env(HOLD_EXPECT_NONE)] && $::env(HOLD_EXPECT_NONE) eq "1"}]
set db [odb::dbDatabase_create]
odb::read_db $db $hold_db
set block [[$db getChip] getBlock]

# Hold repair names its buffers hold<n>. Other buffers and inverters that
# later repairs put into a chain are followed through as part of it.
proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq $direction} {
      lappend found $iterm
    }
  }
  return $found
}

proc is_repeater {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && [llength [signal_iterms $inst INPUT]] == 1
    && [llength [signal_iterms $inst OUTPUT]] == 1}]
}

proc pin_net {inst direction} {
  set iterms [signal_iterms $inst $direction]
  if {[llength $iterms] != 1} {
    return NULL
  }
  return [[lindex $iterms 0] getNet]
}

# ends of a net, through repeaters, as {class pin}
set ends_of {}
proc inst_ends {inst depth} {
  set net [pin_net $inst OUTPUT]
  if {$net eq "NULL"} {
    return [list [list unknown "no output net on [$inst getName]"]]
  }
  return [net_ends $net $depth]
}

set dead {}
proc net_ends {net depth} {
  global ends_of dead
  if {[dict exists $ends_of $net]} {
    return [dict get $ends_of $net]
  }
  if {$depth > 200} {
    return [list [list unknown "a loop at [$net getName]"]]
  }
  set ends {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [$iterm getMTerm]
    set name "[$inst getName]/[$pin getName]"
    if {[is_repeater $inst]} {
      lappend ends {*}[inst_ends $inst [expr {$depth + 1}]]
    } elseif {[$pin getName] eq "SI" && [$master findMTerm SE] ne "NULL"} {
      lappend ends [list scan $name]
    } elseif {[$master getType] eq "BLOCK"} {
      lappend ends [list sram $name]
    } else {
      lappend ends [list register $name]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ends [list register [$bterm getName]]
    }
  }
  # A later repair can leave a buffer of the chain with no load. That branch
  # ends there, and the buffer is listed; a hold buffer without a load is not
  # followed further.
  if {[llength $ends] == 0} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && ![is_hold [$driver getInst]]} {
      dict set dead [[$driver getInst] getName] 1
    } else {
      set ends [list [list unknown "no load on [$net getName]"]]
    }
  }
  dict set ends_of $net $ends
  return $ends
}

# source of a net, back through repeaters, as {kind pin}
proc net_source {net depth} {
  if {$net eq "NULL"} {
    return {unknown "no input net"}
  }
  if {$depth > 200} {
    return [list unknown "a loop at [$net getName]"]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      return [net_source [pin_net $inst INPUT] [expr {$depth + 1}]]
    }
    return [list cell "[$inst getName]/[[$iterm getMTerm] getName]"]
  }
  return [list unknown "no driver on [$net getName]"]
}

# classes
# A buffer whose chain reaches ends of several classes is counted once, in
# the first class of this list that applies. A chain with any end or source
# that cannot be followed is unknown as a whole. The scan ports start scan
# links, not input paths.
set classes {unknown scan sram port register}
set titles {
  scan "scan link (to an SI pin)"
  sram "SRAM input"
  port "input port"
  register "register (to a D pin or other)"
  unknown "unknown"
}
set count {}
foreach class $classes {
  dict set count $class 0
}
set masters {}
set mixed {}
set ports {}
set unknown {}
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr total
  dict incr masters [[$inst getMaster] getName]
  set found {}
  if {![is_repeater $inst]} {
    dict set found unknown "[$inst getName] is [[$inst getMaster] getName], not a buffer"
  } else {
    foreach end [inst_ends $inst 0] {
      dict set found {*}$end
    }
    if {[dict size $found] == 0} {
      dict set found unknown "no end beyond buffers without load"
    }
    lassign [net_source [pin_net $inst INPUT] 0] kind pin
    if {$kind eq "unknown"} {
      dict set found unknown $pin
    } elseif {$kind eq "port" && ![string match scan_in* $pin]} {
      dict set found port [regsub {\[.*} $pin {}]
    }
  }
  set reached [lsearch -all -inline -regexp [dict keys $found] {^(scan|sram|register)$}]
  if {[llength $reached] > 1} {
    set reached [lsort $reached]
    dict incr mixed "[join [lrange $reached 0 end-1] {, }] and [lindex $reached end]"
  }
  foreach class $classes {
    if {[dict exists $found $class]} {
      dict incr count $class
      if {$class eq "unknown"} {
        lappend unknown "[$inst getName]: [dict get $found unknown]"
      } elseif {$class eq "port"} {
        dict incr ports [dict get $found port]
      }
      break
    }
  }
}

# table
puts "hold buffers in $hold_db"
puts [format "%-32s %8s" class buffers]
foreach class {scan sram port register unknown} {
  puts [format "%-32s %8d" [dict get $titles $class] [dict get $count $class]]
}
puts [format "%-32s %8d" total $total]
puts "cells: [lsort -stride 2 $masters]"
if {[dict size $ports] > 0} {
  puts "input ports: [join [lmap {port buffers} [lsort -stride 2 -index 1 -integer -decreasing $ports] {list $port $buffers}] {, }]"
}
dict for {classes_reached buffers} $mixed {
  puts "  $buffers buffers reach $classes_reached ends"
}
if {[dict size $dead] > 0} {
  puts "buffers without a load in hold chains: [dict size $dead] ([lrange [dict keys $dead] 0 9])"
}
foreach item [lrange $unknown 0 9] {
  puts "  unknown: $item"
}

set failed 0
if {[llength $unknown] > 0} {
  puts "FAIL: [llength $unknown] hold buffers could not be classified"
  set failed 1
}
if {$total == 0 && !$expect_none} {
  puts "FAIL: no hold buffers (hold*) in $hold_db"
  set failed 1
}
if {$total > 0 && $expect_none} {
  puts "FAIL: $total hold buffers where none were expected"
  set failed 1
}
if {$failed} {
  exit 1
}
