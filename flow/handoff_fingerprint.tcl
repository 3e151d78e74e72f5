# What a mode's constraints make of the block, for comparing two readings of
# them: clocks, the timer's set-up warnings, and the setup and hold slack at
# every port, the worst of the corners.
proc write_fingerprint {path} {
  set stream [open $path w]
  set clocks {}
  foreach object [all_clocks] {
    dict set clocks [get_name $object] $object
  }
  foreach clock [lsort [dict keys $clocks]] {
    set object [dict get $clocks $clock]
    puts $stream [list clock $clock period [get_property $object period] \
      rise [$object time rise] fall [$object time fall] \
      sources [lsort [lmap source [get_property $object sources] {get_full_name $source}]] \
      propagated [get_property $object is_propagated]]
  }

  sta::redirect_string_begin
  check_setup -verbose
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[string trim $line] ne ""} {
      puts $stream [list check_setup [string trim $line]]
    }
  }

  set ports {}
  foreach object [concat [all_inputs] [all_outputs]] {
    dict set ports [get_full_name $object] $object
  }
  foreach port [lsort [dict keys $ports]] {
    set object [dict get $ports $port]
    puts $stream [list port $port setup [get_property $object slack_max] hold [get_property $object slack_min]]
  }
  close $stream
}
