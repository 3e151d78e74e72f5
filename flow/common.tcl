set flow_dir $::env(FLOW_DIR)
set lib_copy $::env(LIB_COPY)
set platform $::env(FLOW_HOME)/platforms/asap7
set project_dir [file normalize [file dirname [info script]]/..]
set_thread_count $::env(NUM_CORES)
set stage_start [clock seconds]

set memories {fakeram7_128x64 fakeram7_256x32 fakeram_256x64 fakeram_256x128}
set flavours {L SL}

proc library_files {corner} {
  global lib_copy memories
  set files {}
  foreach flavour {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files {*}[glob $lib_copy/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib.gz]
    }
    lappend files {*}[glob $lib_copy/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_*.lib]
  }
  foreach memory $memories {
    lappend files $lib_copy/$memory.lib
  }
  return $files
}

# The kit's SIMPLE libraries carry timing groups on output pins, and the
# typical-only SRAM views are read once for each corner.
suppress_message STA 1212
suppress_message STA 1140

proc read_libraries {} {
  define_corners slow fast
  foreach corner {slow fast} kit_corner {SS FF} {
    foreach file [library_files $kit_corner] {
      read_liberty -corner $corner $file
    }
  }
}

proc read_lefs {} {
  global platform memories flavours
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach memory $memories {
    read_lef $platform/lef/$memory.lef
  }
}

# A constraint that matches nothing is an error: every query that the SDC
# makes is checked while it is read.
proc read_mode_sdc {mode} {
  global project_dir
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::strict_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::strict_QUERY {*}$args]
      if {[llength $found] == 0} {
        error "SDC: QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $project_dir/constraints/mce_$mode.sdc} message]
  foreach query $queries {
    rename ::$query {}
    rename ::strict_$query ::$query
  }
  if {$failed} {
    error $message
  }
}

proc load_stage {database} {
  read_lefs
  read_libraries
  read_db $database
  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

proc set_dont_use_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG* SDFL* DFFL* DHL* DLL* DFFASRHQN*}
}

proc slvt_share {} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $slvt $total]
}

proc write_stage {name} {
  global flow_dir stage_start
  write_db $flow_dir/$name.odb.tmp
  file rename -force $flow_dir/$name.odb.tmp $flow_dir/$name.odb
  puts "write_stage: $name.odb after [expr {[clock seconds] - $stage_start}] s"
}

set failures 0

proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr failures
  }
}
