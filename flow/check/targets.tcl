# Floorplan and scan targets of the specification, by level
set targets {
  dgr_tile {
    utilization 0.58
    signal_layers {M1 M6}
    supply_pin_layer M6
    pin_sides {west {op_*} east {res_*}}
    scan_chains 2
  }
  dgr_top {
    signal_layers {M1 M7}
    pin_sides {west {vis_* load_*} east {res_*}}
    scan_chains 8
    macro_orientations {
      *u_even.u_ram MY
      *u_odd.u_ram R0
      *u_u_table.u_ram MY
      *u_v_table.u_ram R0
      g_tile* R0
    }
  }
}
