source [file dirname [info script]]/common.tcl

set handoff_dir $::env(HANDOFF_DIR)
read_lefs
read_libraries
read_db $flow_dir/6_final.odb
set block [ord::get_db_block]

# netlists
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    dict set physical [$master getName] 1
  }
}
puts "physical-only cells left out of mce.v: [lsort [dict keys $physical]]"
write_verilog -remove_cells [dict keys $physical] $handoff_dir/mce.v
write_verilog -include_pwr_gnd $handoff_dir/mce_pg.v

# abstract, before extraction
# Every occupied layer is covered over the die here; handoff_lef.py then
# sets the obstructions to the die outline on M1-M8.
write_abstract_lef -bloat_occupied_layers $handoff_dir/mce.raw.lef

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set table [open $handoff_dir/pins.tsv w]
puts $table "die\t[expr {[$die xMax] / double($dbu)}]\t[expr {[$die yMax] / double($dbu)}]"
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set corners {}
      foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        lappend corners [expr {$value / double($dbu)}]
      }
      puts $table [join [list pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
        [[$box getTechLayer] getName] {*}$corners] "\t"]
    }
  }
}
close $table

# parasitics
# The technology LEF gives the cuts no resistance, so they are set from the
# platform's setRC.tcl (there in kilohm); without them every via is a short.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 rc
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff_dir/mce_SS.spef
puts "handoff: views written after [expr {[clock seconds] - $stage_start}] s"
