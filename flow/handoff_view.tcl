# One hand-off view of the final chip, one corner or mode a session
# With several corners loaded, the timer takes a divided clock's latency from
# the slow corner at every corner, so each corner's timing model is written in
# a session that holds that corner's libraries alone.

if {[info exists ::env(CORNER_LIBS)]} {
  foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(FINAL_DB)
set output $::env(OUTPUT)

switch $::env(HANDOFF_VIEW) {
  lef {
    write_abstract_lef -bloat_occupied_layers $output
  }

  netlist {
    # Fillers, pad fillers, corners and bond pads carry no logic. Antenna
    # diodes stay, since the SPEF lists their pins on the nets they protect.
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER PAD_SPACER COVER}} {
          lappend physical_only [$master getName]
        }
      }
    }
    if {$::env(SUPPLY_PINS)} {
      write_verilog -include_pwr_gnd -remove_cells $physical_only $output
    } else {
      write_verilog -remove_cells $physical_only $output
    }
  }

  spef {
    # The kit's rules hold one, nominal RC corner (density model 0). The slow
    # and fast views take the capacitance of the sign-off's max and min RC
    # corners, which scale these rules' capacitance by 1.12 and 0.88, so that
    # the views time the chip as the sign-off does. Resistance is nominal at
    # every corner, as in the sign-off.
    define_process_corner -ext_model_index 0 rc
    extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
    adjust_rc -cc_factor $::env(CAP_SCALE) -gndc_factor $::env(CAP_SCALE)
    write_spef $output
  }

  sdc {
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $output
  }

  liberty {
    set ::clock_tree_built 1

    # The model builder sets port delays, loads and derates aside but keeps the
    # board driver, whose delay into the pad the timer adds to every input
    # arrival, and the model's user applies a driver of their own. The timer has
    # no command to remove a driving cell, so set_driving_cell is ignored while
    # the constraints are read.
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {}
    read_sdc $::env(SDC)
    rename set_driving_cell {}
    rename sdc_set_driving_cell set_driving_cell

    set_propagated_clock [all_clocks]
    read_spef $::env(SPEF)
    write_timing_model -library_name duckweed_chip_$::env(CORNER) -cell_name duckweed_chip $output
  }
}
