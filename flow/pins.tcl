set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]

# the west edge takes pins only below the forward window group
set group_bottom {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    lappend group_bottom [expr {[[$inst getBBox] yMin] / double($dbu)}]
  }
}
set west_top [expr {[tcl::mathfunc::min {*}$group_bottom] - 4.0}]

proc span {from to} {
  global die_width
  return [format "%.3f-%.3f" [expr {$from * $die_width}] [expr {$to * $die_width}]]
}

# south: AXI read west, clock, reset and strobe in the middle, AXI write east
set_io_pin_constraint -region bottom:[span 0.02 0.45] -pin_names {m_axi_ar* m_axi_r*}
set_io_pin_constraint -region bottom:[span 0.47 0.53] -pin_names {clk rst_n field_start}
set_io_pin_constraint -region bottom:[span 0.55 0.98] -pin_names {m_axi_aw* m_axi_w* m_axi_b*}

# west: APB and interrupt
set_io_pin_constraint -region left:4.0-[format %.3f $west_top] -pin_names {pclk presetn paddr* psel penable pwrite pwdata* pstrb* prdata* pready pslverr irq}

# north: scan
set_io_pin_constraint -region top:[span 0.02 0.98] -pin_names {scan_en scan_in* scan_out*}
