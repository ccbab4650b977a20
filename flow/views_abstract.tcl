read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_db $::env(RESULTS_DIR)/6_final.odb

# NETLISTS
# Taps, decaps and fill have no function and no timing, so the netlist for timing and simulation
# leaves them out. The netlist for LVS keeps them, with the supply pins.
set physical [concat $::env(TAP_CELL_NAME) $::env(DECAP_CELLS) $::env(FILL_CELLS)]
write_verilog -remove_cells $physical $::env(VIEWS_DIR)/tsd.v
write_verilog -include_pwr_gnd $::env(VIEWS_DIR)/tsd_lvs.v

# SUPPLY LAYERS
# M8 and M9 carry power only, at the top too, and the top joins the partition on its M9 pins. Their
# straps and the vias down to M7 are taken out of this session, which is never saved, so that the
# abstract blocks M1 to M7 and leaves M9 to the supply pins.
set removed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if {$layer in {M8 M9} || ($layer eq "M7" && [$box isVia])} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "views: $removed supply shapes and vias above M7 left out of the abstract"

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/tsd.lef
