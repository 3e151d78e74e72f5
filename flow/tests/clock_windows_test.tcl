# Unit test of the window obstructions' geometry (flow/clock_routing.tcl):
# complement_rectangles must cover the area outside the windows exactly,
# with no rectangle over a window and no two rectangles overlapping. The
# test also judges a damaged answer (one rectangle dropped, one grown into a
# window) and must find both faults. Runs in plain tclsh.
source [file join [file dirname [info script]] .. clock_routing.tcl]

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {max(0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0, min($ay1, $by1) - max($ay0, $by0))}]
}

# area of the union of boxes clipped to the area, on a grid of their edges
proc union_area {area boxes} {
  lassign $area x0 y0 x1 y1
  set xs [list $x0 $x1]
  set ys [list $y0 $y1]
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    lappend xs [expr {min(max($bx0, $x0), $x1)}] [expr {min(max($bx1, $x0), $x1)}]
    lappend ys [expr {min(max($by0, $y0), $y1)}] [expr {min(max($by1, $y0), $y1)}]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set total 0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cx [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2.0}]
      set cy [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2.0}]
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$cx > $bx0 && $cx < $bx1 && $cy > $by0 && $cy < $by1} {
          incr total [expr {([lindex $xs [expr {$i + 1}]] - [lindex $xs $i]) * ([lindex $ys [expr {$j + 1}]] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  return $total
}

# faults of an answer: rectangles over windows, overlapping rectangles, area
# left uncovered
proc faults {area windows rectangles} {
  lassign $area x0 y0 x1 y1
  set found {}
  foreach rectangle $rectangles {
    foreach window $windows {
      if {[overlap $rectangle $window] > 0} {
        lappend found "rectangle $rectangle over window $window"
      }
    }
  }
  for {set i 0} {$i < [llength $rectangles]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $rectangles]} {incr j} {
      if {[overlap [lindex $rectangles $i] [lindex $rectangles $j]] > 0} {
        lappend found "rectangles [lindex $rectangles $i] and [lindex $rectangles $j] overlap"
      }
    }
  }
  set covered [expr {[union_area $area $windows] + [union_area $area $rectangles]}]
  set whole [expr {($x1 - $x0) * ($y1 - $y0)}]
  if {$covered != $whole} {
    lappend found "windows and rectangles cover $covered of $whole"
  }
  return $found
}

expr {srand(7)}
set area {0 0 4000 3000}
set failures 0
for {set case 0} {$case < 40} {incr case} {
  set windows {}
  for {set k 0} {$k < 1 + $case % 9} {incr k} {
    set x [expr {int(rand() * 4200) - 100}]
    set y [expr {int(rand() * 3200) - 100}]
    lappend windows [list $x $y [expr {$x + 50 + int(rand() * 600)}] [expr {$y + 50 + int(rand() * 600)}]]
  }
  set rectangles [complement_rectangles $area $windows]
  set found [faults $area $windows $rectangles]
  if {[llength $found] > 0} {
    puts "FAIL: case $case: [lindex $found 0]"
    incr failures
  }
  # damaged answers must be caught
  if {[llength $rectangles] > 1} {
    if {[llength [faults $area $windows [lrange $rectangles 1 end]]] == 0} {
      puts "FAIL: case $case: a dropped rectangle was not found"
      incr failures
    }
    lassign [lindex $windows 0] wx0 wy0 wx1 wy1
    set grown [concat $rectangles [list [list $wx0 $wy0 [expr {$wx0 + 10}] [expr {$wy0 + 10}]]]]
    if {[llength [faults $area $windows $grown]] == 0} {
      puts "FAIL: case $case: a rectangle over a window was not found"
      incr failures
    }
  }
}
if {$failures > 0} {
  puts "clock_windows_test: $failures failures"
  exit 1
}
puts "clock_windows_test: 40 cases passed, damaged answers found"
