# Every DFFHQN becomes the SDFH of the same drive and flavour. The instance
# keeps its name and its CLK, D and QN nets, SE goes to scan_en, and SI stays
# open until the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_replace: no scan_en net"
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set replaced 0
foreach inst $flops {
  regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> drive flavour
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan_replace: no SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr replaced
}

set left 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    incr left
  }
}
if {$left > 0} {
  error "scan_replace: $left flip-flops or latches have no scan cell"
}
puts "scan_replace: $replaced flip-flops replaced by SDFH"
