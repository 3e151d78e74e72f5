source [file dirname [info script]]/handoff_fingerprint.tcl

set handoff_dir $::env(HANDOFF_DIR)
set lib_copy $::env(LIB_COPY)
set mode $::env(HANDOFF_MODE)
set sdc [expr {[info exists ::env(HANDOFF_SDC)] ? $::env(HANDOFF_SDC) : "$handoff_dir/mce_$mode.sdc"}]
set failures 0

proc verdict {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr failures
  }
}

set stream [open $sdc]
set text [read $stream]
close $stream
verdict {![regexp -line {^\s*source\s} $text] && ![string match */opt/* $text]} \
  "$sdc sources no script and names no installed path"

# design, as an integrator reads it
# The kit's SIMPLE libraries carry timing groups on output pins, and the
# typical-only SRAM views are read once for each corner.
suppress_msg 1212 1140
define_corners slow fast
foreach corner {slow fast} kit_corner {SS FF} {
  foreach flavour {LVT SLVT} {
    foreach file [lsort [glob $lib_copy/asap7sc7p5t_*_${flavour}_${kit_corner}_nldm_*.lib*]] {
      read_liberty -corner $corner $file
    }
  }
  foreach memory {fakeram7_128x64 fakeram7_256x32 fakeram_256x64 fakeram_256x128} {
    read_liberty -corner $corner $lib_copy/$memory.lib
  }
}
read_verilog $handoff_dir/mce.v
link_design mce
foreach corner {slow fast} {
  read_spef -corner $corner $handoff_dir/mce_SS.spef
}

sta::redirect_string_begin
set read_failed [catch {read_sdc $sdc} message]
set notes [sta::redirect_string_end]
puts $notes
verdict {!$read_failed} "$sdc reads without an error[expr {$read_failed ? ": $message" : ""}]"
verdict {![regexp {Warning|Error} $notes]} "$sdc reads without a warning"

# comparison with the original constraints
set fingerprint [expr {[info exists ::env(HANDOFF_SDC)] ? "$sdc.fingerprint" : "$handoff_dir/sdc_check/${mode}_written.txt"}]
write_fingerprint $fingerprint
set original {}
set stream [open $handoff_dir/sdc_check/${mode}_original.txt]
foreach line [split [string trim [read $stream]] "\n"] {
  dict set original [lrange $line 0 1] [lrange $line 2 end]
}
close $stream
set written {}
set stream [open $fingerprint]
foreach line [split [string trim [read $stream]] "\n"] {
  dict set written [lrange $line 0 1] [lrange $line 2 end]
}
close $stream

proc same {first second} {
  if {[llength $first] != [llength $second]} {
    return 0
  }
  foreach a $first b $second {
    if {$a eq $b} {
      continue
    }
    if {[string is double -strict $a] && [string is double -strict $b]} {
      if {abs($a - $b) > 0.01} {
        return 0
      }
    } elseif {$a ne $b} {
      return 0
    }
  }
  return 1
}

set differ {}
foreach key [lsort -unique [concat [dict keys $original] [dict keys $written]]] {
  if {![dict exists $original $key] || ![dict exists $written $key]
      || ![same [dict get $original $key] [dict get $written $key]]} {
    lappend differ $key
  }
}
set kinds {}
foreach key [dict keys $original] {
  dict incr kinds [lindex $key 0]
}
puts "compared: [dict size $original] items ([join [lmap {kind count} $kinds {string cat "$count $kind"}] {, }])"
foreach key [lrange $differ 0 19] {
  puts "  differs: $key original {[expr {[dict exists $original $key] ? [dict get $original $key] : "none"}]} written {[expr {[dict exists $written $key] ? [dict get $written $key] : "none"}]}"
}
verdict {[llength $differ] == 0} "$mode constraints as written match the originals in clocks, set-up warnings and port slack at both corners ([llength $differ] differ)"

if {$failures > 0} {
  exit 1
}
