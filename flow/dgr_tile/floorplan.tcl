# CORE
# The core holds the scan netlist's cells at the set utilization, and is five units wide for three
# high because operands enter on the west edge and results leave on the east edge
set aspect [expr {5.0 / 3.0}]
set core_margin 1.08

lassign [cell_area_report] cells cell_area
set core_area [expr {$cell_area / $core_utilization}]
set pair_height [expr {2 * $kit_row_height}]
set core_height [expr {ceil(sqrt($core_area / $aspect) / $pair_height) * $pair_height}]
set core_width [expr {ceil($core_area / $core_height / $kit_site_width) * $kit_site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl
set_flow_routing_layers

# PINS
# West edge, south to north: chain 0's scan input, the lower v taps, lanes 0 and 1, the clock and
# control pins at mid-height, lanes 2 and 3, the upper v taps, fraction and tag, chain 1's scan input.
# A lane's group holds the u taps and samples that meet in it (sample j in lane j mod LANES).
proc bus_bits {port first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$port\[$bit\]"
  }
  return $bits
}

regexp {LANES\s*=\s*(\d+)} [read [open rtl/dgr_pkg.sv]] -> lanes
set lane_groups {}
for {set lane 0} {$lane < 4} {incr lane} {
  set group {}
  for {set sample $lane} {$lane < $lanes && $sample < 8} {incr sample $lanes} {
    lappend group {*}[bus_bits op_desc_data [expr {16 * $sample}] [expr {16 * $sample + 15}]]
    lappend group {*}[bus_bits op_row_data [expr {32 * $sample}] [expr {32 * $sample + 31}]]
  }
  lappend lane_groups $group
}

set west_pins [concat \
  {scan_in[0]} \
  [bus_bits op_desc_data 128 191] \
  [lindex $lane_groups 0] [lindex $lane_groups 1] \
  {op_row_valid op_row_plane} [bus_bits op_row_index 0 2] {clk rst_n scan_en op_desc_valid} \
  [lindex $lane_groups 2] [lindex $lane_groups 3] \
  [bus_bits op_desc_data 192 255] \
  [bus_bits op_desc_data 256 279] \
  {scan_in[1]}]

# East edge, south to north: chain 0's scan output, I, valid, Q and tag, chain 1's scan output
set east_pins [concat \
  {scan_out[0]} \
  [bus_bits res_data 0 23] res_valid [bus_bits res_data 24 63] \
  {scan_out[1]}]

# Pins alternate between M4 and M6, each on its own track grid, spread over an edge with 2 um kept
# clear at the corners. The east pins sit at the mid-height, at twice the west spacing.
set track_offset {M4 0.012 M6 0.016}
set track_pitch {M4 0.048 M6 0.064}
set pin_size {M4 {0.2 0.024} M6 {0.2 0.032}}

proc place_edge_pins {pins x low high} {
  global track_offset track_pitch pin_size
  set step [expr {($high - $low) / ([llength $pins] - 1)}]
  set index 0
  foreach pin $pins {
    set layer [lindex {M4 M6} [expr {$index % 2}]]
    set pitch [dict get $track_pitch $layer]
    set offset [dict get $track_offset $layer]
    set y [expr {$low + $index * $step}]
    set y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size [dict get $pin_size $layer] -force_to_die_boundary
    incr index
  }
}

set west_pins [get_ports $west_pins]
set all_pins [get_ports *]
if {[llength $west_pins] + [llength [get_ports $east_pins]] != [llength $all_pins]} {
  utl::error FLW 30 "the pin lists miss [expr {[llength $all_pins] - [llength $west_pins] - [llength [get_ports $east_pins]]}] ports"
}
set west_pins [lmap port $west_pins {get_name $port}]
place_edge_pins $west_pins 0 2.0 [expr {$die_height - 2.0}]
set east_span [expr {2 * ($die_height - 4.0) * [llength $east_pins] / [llength $west_pins]}]
place_edge_pins $east_pins $die_width [expr {($die_height - $east_span) / 2}] [expr {($die_height + $east_span) / 2}]

# TAPS
# The kit's rule is 30 um from a tap along both wells, and checkerboard taps 25 um apart meet it
tapcell -distance 25 \
  -tapcell_master [kit_cell TAPCELL $vt_base] \
  -endcap_master [kit_cell TAPCELL $vt_base]

# POWER GRID
# Rails on M1 and M2, straps on M5 and M6. The supply pins are the M6 straps, where the top
# joins them from M7.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name tile -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen
