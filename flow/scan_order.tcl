source [file join [file dirname [info script]] scan_chains.tcl]
set block [ord::get_db_block]

# CHAINS FROM PLACEMENT
set chains [read_scan_chains $::env(RESULTS_DIR)/scan_chains.txt]

# ORDER BY LEAF CLOCK NET
# Neighbours on a chain that hang on different leaves of the tree see the skew
# between them, and at the fast corner most such QN to SI hops needed a hold
# buffer. The chains of each clock are therefore cut again from one walk over
# the leaves, so that the flops of a leaf follow each other. The leaves are
# walked in vertical stripes, north through the west half of each stripe and
# back south through its east half, and the flops of a leaf from the nearest
# one on. Each chain keeps the end flop that placement gave it, since that was
# chosen as no synchronizer stage and drives the chain's scan_out.
proc distance {a b} {
  return [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
}

set new_chains {}
foreach clock {clk reg_clk} {
  set indices {}
  set ends [dict create]
  set leaves [dict create]
  foreach chain $chains {
    lassign $chain index chain_clock names
    if {$chain_clock ne $clock} {
      continue
    }
    lappend indices $index
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "scan order: flop $name of chain $index is not in the design"
      }
      lassign [$inst getLocation] x y
      if {$name eq [lindex $names end]} {
        dict set ends $index $inst
      } else {
        dict lappend leaves [[leaf_of $inst] getName] [list $inst $x $y]
      }
    }
  }
  set count [llength $indices]

  # Each leaf stands at the centre of its flops.
  set groups {}
  dict for {leaf members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    lappend groups [list $members [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }

  # Walk
  set walk {}
  set here [list {} 0 0]
  foreach stripe [even_parts [lsort -integer -index 1 $groups] $count] {
    lassign [even_parts [lsort -integer -index 1 $stripe] 2] west east
    foreach group [concat [lsort -integer -index 2 $west] [lsort -integer -decreasing -index 2 $east]] {
      set members [lindex $group 0]
      while {[llength $members]} {
        set best 0
        for {set i 1} {$i < [llength $members]} {incr i} {
          if {[distance $here [lindex $members $i]] < [distance $here [lindex $members $best]]} {
            set best $i
          }
        }
        set here [lindex $members $best]
        lappend walk [lindex $here 0]
        set members [lreplace $members $best $best]
      }
    }
  }

  # Cut
  dict for {index order} [cut_walk $walk $indices $ends] {
    lappend new_chains [list $index $clock $order]
  }
}

# RESTITCH
set hops 0
foreach chain $new_chains {
  lassign $chain index clock order
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  incr hops [leaf_hops $order]
}
write_scan_chains $::env(RESULTS_DIR)/scan_chains_cts.txt $new_chains
puts "scan order: [llength $chains] chains restitched, $hops hops between leaf clock nets"

# BUFFERS LEFT WITHOUT LOADS
# Repair before the tree may have buffered a QN net toward its old SI load.
set removed 1
set total 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    incr total
  }
}
puts "scan order: $total buffers without loads removed"
