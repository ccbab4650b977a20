# PIN EDGE STRIPS
# Global routes ran trunks north to south over a memory's pin column and stepped onto the pins on M6,
# which overflowed there. A strip along the pin edge without M5 and M7 keeps the trunks outside, where
# the pins are reached on M4. The strips are made once the grid stands, since the grid leaves out its
# M5 straps where a strip lies and a memory then draws its current through fewer straps.
if {[info exists ::env(PIN_EDGE_STRIP)] && $::env(PIN_EDGE_STRIP) ne ""} {
  set block [ord::get_db_block]
  set strip [expr {round($::env(PIN_EDGE_STRIP) * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      foreach layer {M5 M7} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
          [expr {[$box xMax] - $strip}] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

check_power_grid -net VDD
check_power_grid -net VSS
write_def $::env(RESULTS_DIR)/2_floorplan.def
