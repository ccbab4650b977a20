set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# FLOP TO SCAN FLOP
# Every plain flop must have a QN-only twin, so a flop with a Q output stops the run.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* $name] || [string match SDFH* $name]} {
    continue
  }
  if {![regsub {^DFFHQN(x[123])_ASAP7_75t_\w+$} $name "SDFH\\1_ASAP7_75t_$::env(SCAN_CELL_FLAVOUR)" twin_name]} {
    error "no scan twin for [$inst getName] ($name)"
  }
  # The twin has more pins than the flop, so the instance is rebuilt under
  # the same name rather than swapped in place.
  set instance [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $twin_name] $instance]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  # SI is tied to the flop's own D until the chains are stitched, so the
  # netlist stays functional and adds no net to the first placement.
  [$inst findITerm SI] connect [dict get $connections D]
  incr swapped
}
puts "scan: $swapped flops swapped to SDFH"

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of the clock gates it infers low, and shift would stop behind them, so
# each such pin moves to scan_en. A gate whose test enable is on any other net stops the run.
# The memories are outside the chains, so the gates that clock a memory keep their test enable tied low
# and take their functional enable in shift too.
source [file join [file dirname [info script]] memory_clocks.tcl]
set memory_gates [memory_clock_gates $block]
set opened 0
set kept 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable && $inst ni $memory_gates} {
    continue
  }
  set tied 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
  }
  if {!$tied} {
    error "clock gate [$inst getName] has its test enable on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
  }
  if {$inst in $memory_gates} {
    incr kept
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr opened
}

# Ties that drive nothing any more go, with their nets.
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getIoType] eq "OUTPUT"} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getIoType] eq "OUTPUT"} {
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "scan: $opened inferred clock gates moved to scan_en, $removed idle ties removed"
if {$kept} {
  puts "scan: $kept memory clock gates keep their test enable tied low"
}

# Timing-driven placement would rebuffer scan_en with weak inverter pairs, since the net is a constant
# in both modes and carries no timing. The stitching builds its tree instead.
$scan_enable setDoNotTouch 1
