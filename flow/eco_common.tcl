# Shared by the repair stage's two sessions (flow/eco.tcl, flow/eco_route.tcl)

proc report_misses {label} {
  puts "eco: $label"
  report_check_types -max_slew -max_capacitance -max_fanout -violators -format end
  foreach {delay corner} {max slow min fast min slow} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
    set path [lindex $paths 0]
    if {$path eq ""} {
      error "eco: no $delay path at $corner"
    }
    puts [format "eco: %s %s worst slack %.1f ps at %s" $label "$delay/$corner" \
      [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
  }
}

# Extraction after the database is written: the extractor re-encodes the
# wires that it reads (see flow/eco.tcl).
proc extract_routed {} {
  global platform
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}
