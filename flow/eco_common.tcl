# Shared by the repair stages' sessions and their report (flow/eco.tcl,
# flow/eco_clock.tcl, flow/eco_route.tcl, flow/eco_timing.tcl,
# flow/report_eco.tcl)

# A routed database and its extraction, set up for an edit. The
# parasitics come from a session of their own (flow/extract.tcl): the
# extractor re-encodes the wires that it reads, and after runs eco-b and
# eco-c extracted in the editing session, the router found 1.29 million
# violations in one batch of its first pass.
proc open_routed {database spef} {
  load_stage $database
  set ::clock_tree_built 1
  read_mode_sdc func
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
  set_dont_use_cells
  set_routing_layers -signal M2-M7 -clock M6-M7
  set_global_routing_layer_adjustment M2-M5 0.25
  set_global_routing_layer_adjustment M6-M7 0.0
  set_macro_extension 2
  # estimates for the nets that an edit makes
  set_wire_rc -signal -layer M3
  set_wire_rc -clock -layer M5
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc worst_path {delay corner} {
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    error "eco: no $delay path at $corner"
  }
  return $path
}

proc report_misses {label} {
  puts "eco: $label"
  report_check_types -max_slew -max_capacitance -max_fanout -violators -format end
  foreach {delay corner} {max slow min fast min slow} {
    set path [worst_path $delay $corner]
    puts [format "eco: %s %s worst slack %.1f ps at %s" $label "$delay/$corner" \
      [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
  }
}


# The router's violations left in its report (-output_drc); -1 without one.
proc router_violations {report} {
  if {![file exists $report]} {
    return -1
  }
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}
