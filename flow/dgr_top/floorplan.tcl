set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu {microns} {
  global dbu
  return [expr {round($microns * $dbu)}]
}

proc to_microns {units} {
  global dbu
  return [expr {double($units) / $dbu}]
}

# Round up or down to a multiple of grid, all in microns
proc snap_up {microns grid} {
  set step [to_dbu $grid]
  return [to_microns [expr {(([to_dbu $microns] + $step - 1) / $step) * $step}]]
}

proc snap_down {microns grid} {
  set step [to_dbu $grid]
  return [to_microns [expr {([to_dbu $microns] / $step) * $step}]]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "floorplan: no view of $master_name is loaded"
  }
  return [list [to_microns [$master getWidth]] [to_microns [$master getHeight]]]
}

# MACROS BY QUERY
# Plane memory paths name the bank and the word parity (u_fetch.bank[3].u_bank.u_even.u_ram)
set plane_memories [dict create]
foreach inst [instances_of $plane_memory_master] {
  set name [$inst getName]
  if {![regexp {bank\D*(\d+)\D.*(even|odd)} $name -> bank parity]} {
    error "floorplan: plane memory $name names no bank and parity"
  }
  dict set plane_memories $bank $parity $name
}

# Kernel memory paths name their table (u_kernel_lookup.u_u_table.u_ram)
set kernel_memories [dict create]
foreach inst [instances_of $kernel_memory_master] {
  set name [$inst getName]
  if {![regexp {(u|v)_table} $name -> table]} {
    error "floorplan: kernel memory $name names no table"
  }
  dict set kernel_memories $table $name
}

# Tile paths carry the tile index (tile[5].u_tile)
set tiles [dict create]
foreach inst [instances_of $tile_master] {
  set name [$inst getName]
  if {![regexp {tile\D*(\d+)} $name -> index]} {
    error "floorplan: tile $name has no index"
  }
  dict set tiles $index $name
}

foreach {what found expected} [list \
    "plane memories" [llength [instances_of $plane_memory_master]] 16 \
    "banks" [dict size $plane_memories] 8 \
    "kernel memories" [dict size $kernel_memories] 2 \
    "tiles" [dict size $tiles] 8] {
  if {$found != $expected} {
    error "floorplan: found $found $what, expected $expected"
  }
}

lassign [master_size $plane_memory_master] plane_width plane_height
lassign [master_size $kernel_memory_master] kernel_width kernel_height
lassign [master_size $tile_master] tile_width tile_height

# PLACEMENT GRIDS
# Memories sit on rows, sites and the M4 and M5 tracks of their pins. Tiles also meet the M6 tracks
# of their operand pins, so their rows repeat every 8.64 um.
set macro_grid_x 0.432
set macro_grid_y 2.16
set tile_grid_y 8.64
set core_margin 2.16

# DIE AND CORE
# Columns from west to east, as the data flows:
#   input strip     10.8   load port FIFO and visibility queue behind the west pins
#   west memories   33.25  even plane memories, mirrored, pins facing east
#   bank channel    34.56  per bank: address and write registers, aligner, output register,
#                          and room for about five hold buffers on each of the 530 memory inputs
#   east memories   33.25  odd plane memories, pins facing west
#   crossbar spine  138.24 controller at mid-height, tile selects and row buffers level with their
#                          tiles; 2,048 bank bus wires cross every tile boundary on M3, M5 and M7
#   tiles           100    hardened, operand edge facing the spine
#   merger column   15.12  result slots beside each tile's result edge
# The tile column sets the height: eight tiles with channels of at most 12 um, and a channel's
# width of space at each end. That gives about 375 x 570 um with the planned 100 x 60 um tile.
set input_strip 10.8
set bank_channel 34.56
set spine 138.24
set merger_column 15.12
set tile_channel_limit 12.0

set tile_pitch [snap_down [expr {$tile_height + $tile_channel_limit}] $tile_grid_y]
set tile_channel [expr {$tile_pitch - $tile_height}]
set tile_column_height [expr {7 * $tile_pitch + $tile_height}]

set west_x [snap_up [expr {$core_margin + $input_strip}] $macro_grid_x]
set east_x [snap_up [expr {$west_x + $plane_width + $bank_channel}] $macro_grid_x]
set tile_x [snap_up [expr {$east_x + $plane_width + $spine}] $macro_grid_x]
set die_width [snap_up [expr {$tile_x + $tile_width + $merger_column + $core_margin}] $macro_grid_x]

set tile_y [snap_up [expr {$core_margin + $tile_channel}] $tile_grid_y]
set die_height [snap_up [expr {$tile_y + $tile_column_height + $tile_channel + $core_margin}] $macro_grid_y]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site $kit_site
source $kit_dir/openRoad/make_tracks.tcl

set core_top [expr {$die_height - $core_margin}]
set core_right [expr {$die_width - $core_margin}]

# MEMORIES
# Bank b stands in row b from the south, even word west and odd word east, both facing the bank
# channel. The kernel tables top the two columns, flush with the core's north edge, so that the
# visibility path starts at the north-west corner.
set kernel_y [snap_down [expr {$core_top - $kernel_height}] $macro_grid_y]
set bank_pitch [snap_down [expr {($kernel_y - $core_margin) / 8.0}] $macro_grid_y]
set bank_gap [expr {$bank_pitch - $plane_height}]

dict for {bank sides} $plane_memories {
  set y [expr {$core_margin + $bank * $bank_pitch}]
  place_macro -macro_name [dict get $sides even] -location [list $west_x $y] -orientation MY -exact
  place_macro -macro_name [dict get $sides odd] -location [list $east_x $y] -orientation R0 -exact
}

set kernel_west_x [snap_down [expr {$west_x + $plane_width - $kernel_width}] $macro_grid_x]
place_macro -macro_name [dict get $kernel_memories u] -location [list $kernel_west_x $kernel_y] -orientation MY -exact
place_macro -macro_name [dict get $kernel_memories v] -location [list $east_x $kernel_y] -orientation R0 -exact

# TILES
dict for {index name} $tiles {
  place_macro -macro_name $name -location [list $tile_x [expr {$tile_y + $index * $tile_pitch}]] -orientation R0 -exact
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# KEEP-OUTS
# The gaps between memory rows carry the write data west to east and the bank outputs toward the
# spine. Soft blockages keep the placer's cells out of them, so that the wires find room at the
# mouths of the bank channel, while repair may still put buffers there. A partial blockage would
# leave the taps in these rows off the legalizer's grid.
set memory_west [expr {$west_x - $macro_halo_x}]
set memory_east [expr {$east_x + $plane_width + $macro_halo_x}]
for {set bank 0} {$bank < 8} {incr bank} {
  set gap_bottom [expr {$core_margin + $bank * $bank_pitch + $plane_height}]
  set gap_top [expr {$bank < 7 ? $gap_bottom + $bank_gap : $kernel_y}]
  create_blockage -region [list $memory_west $gap_bottom $memory_east $gap_top] -soft
}

# TAPS
# Rows are cut around every macro with its halo, and each remaining row gets taps at both ends
# and every 25 um, inside the 30 um rule
tapcell \
  -distance 25 \
  -tapcell_master [kit_cell TAPCELL $vt_base] \
  -endcap_master [kit_cell TAPCELL $vt_base] \
  -halo_width_x $macro_halo_x \
  -halo_width_y $macro_halo_y

# PINS
# West edge from north to south: the visibility stream by the kernel tables, the plane load port
# level with the middle banks, clock and reset at mid-height, and the scan enable and the inputs
# of the top's own chains, which start in the west. Results leave from the middle of the east
# edge, beside the merger's output register. A tile's chains run straight between its own pins
# and the top's, so their top pins stand on the east edge level with their tile, and the outputs
# of the top's own chains, which end in the east, stand on the east edge below the results.
proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return $names
}

set middle [expr {$die_height / 2.0}]
set_io_pin_constraint -pin_names [port_names vis_*] -region left:[expr {$middle + 110}]-[expr {$core_top - 20}]
set_io_pin_constraint -pin_names [port_names load_*] -region left:[expr {$middle - 100}]-[expr {$middle + 100}]
set_io_pin_constraint -pin_names [port_names {clk rst_n}] -region left:[expr {$middle - 2}]-[expr {$middle + 2}]
set top_chain_inputs {}
set top_chain_outputs {}
for {set bit 16} {$bit < 24} {incr bit} {
  lappend top_chain_inputs scan_in\[$bit\]
  lappend top_chain_outputs scan_out\[$bit\]
}
set_io_pin_constraint -pin_names [concat scan_en $top_chain_inputs] -region left:[expr {$core_margin + 20}]-[expr {$middle - 110}]
set_io_pin_constraint -pin_names $top_chain_outputs -region right:[expr {$core_margin + 20}]-[expr {$middle - 110}]
dict for {index name} $tiles {
  set bottom [expr {$tile_y + $index * $tile_pitch}]
  set chain_ports {}
  foreach bit [list [expr {2 * $index}] [expr {2 * $index + 1}]] {
    lappend chain_ports scan_in\[$bit\] scan_out\[$bit\]
  }
  set_io_pin_constraint -pin_names $chain_ports -region right:$bottom-[expr {$bottom + $tile_height}]
}
set_io_pin_constraint -pin_names [port_names res_*] -region right:[expr {$middle - 40}]-[expr {$middle + 40}]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks

# POWER GRID
# Budget 1.4% of 0.7 V at the typical corner, 9.8 mV, with the mesh fed over its M9 pins. Loads:
# 7.1 mA a plane memory, 5.7 mA a kernel memory, up to 57 mA a tile (40 mW), and top logic at up
# to 1.4 uA/um2 (1 mW per 1000 um2) where it is densest.
#   rails M1 and M2 (28 ohm/um) to an M5 strap every 5.4 um, V2-V4 stacks   0.3 mV
#   M5 0.12 um (3.9 ohm/um) to M6 every 5.4 um                              0.2 mV
#   M6 0.288 um (1.3 ohm/um) to an M7 pair every 21.6 um                    1.1 mV
#   M7 0.544 um (0.74 ohm/um) to M8 every 10.8 um                           0.4 mV
#   a memory's M4 bars, its own M5, M6 and M7 every 5.4, 5.4 and 10.8 um    2.5 mV
#   a tile's M6 bar to the M7 pair beside its middle, V6 with 28 cuts       4.0 mV
#   M7 to the M8 pair above the bar, M8 to the M9 pair beside the middle    1.5 mV
#   M8 and M9 1.6 um (0.25 ohm/um), one pair every 10.8 um                  0.2 mV
# That is about 6 mV at a tile, 3 mV at a memory and 2 to 7 mV in the logic, the most at row
# ends beside macros. M7 stays sparse over logic, since the spine's bank buses need its tracks.
# Point feeds on M9 every 50 um would add about 20 mV; the hand-off feeds the mesh over its pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The sign-off's solver draws a macro's current at the middle of each of its supply pin shapes.
# So the grids put a VDD and VSS strap pair right beside the middle of each macro's pins, and
# over the tiles an M8 strap above each of their M6 supply bars.
proc supply_pin_middles {master_name net axis} {
  set master [[ord::get_db] findMaster $master_name]
  set middles {}
  foreach pin [[$master findMTerm $net] getMPins] {
    foreach box [$pin getGeometry] {
      if {$axis eq "x"} {
        lappend middles [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      } else {
        lappend middles [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return [lsort -real -unique $middles]
}

proc pair_offset {middle width spacing pitch} {
  set offset [expr {$middle - ($width + $spacing) / 2.0}]
  return [expr {$offset - floor($offset / $pitch) * $pitch}]
}

set tile_pin_x [lindex [supply_pin_middles $tile_master VDD x] 0]
set tile_power_rows [supply_pin_middles $tile_master VDD y]
set tile_ground_rows [supply_pin_middles $tile_master VSS y]
set tile_bar_pitch [expr {[lindex $tile_power_rows 1] - [lindex $tile_power_rows 0]}]

# M8 pair over each tile bar pair: each strap right above its bar where they are far enough apart,
# else both pushed apart to the wide-metal spacing of 1 um around the bars' middle
set tile_bar_distance [expr {[lindex $tile_ground_rows 0] - [lindex $tile_power_rows 0]}]
set tile_bar_distance [expr {$tile_bar_distance - round($tile_bar_distance / $tile_bar_pitch) * $tile_bar_pitch}]
set tile_mesh_spacing [expr {max(1.0, abs($tile_bar_distance) - 1.6)}]
set tile_mesh_first [expr {$tile_bar_distance > 0 ? "POWER" : "GROUND"}]
set tile_mesh_offset [expr {[lindex $tile_power_rows 0] + $tile_bar_distance / 2.0 - (1.6 + $tile_mesh_spacing) / 2.0}]
set tile_mesh_offset [expr {$tile_mesh_offset - floor($tile_mesh_offset / $tile_bar_pitch) * $tile_bar_pitch}]

# Core: rails, M5 and M6 as in the kit's own grid, sparse M7, and the M8 and M9 mesh whose M9
# pairs straddle the tiles' supply pin middles. The M7 pairs stand about 21.6 um apart, spaced so
# that the input strip and the merger column each hold one.
set input_strip_middle [expr {($core_margin + $west_x - $macro_halo_x) / 2.0}]
set merger_middle [expr {($tile_x + $tile_width + $macro_halo_x + $core_right) / 2.0}]
set logic_strap_pitch [expr {($merger_middle - $input_strip_middle) / round(($merger_middle - $input_strip_middle) / 21.6)}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set core_m5_offset 1.5
set core_m5_pitch 5.4
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch $core_m5_pitch -offset $core_m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.156 -pitch $logic_strap_pitch -starts_with POWER \
  -offset [expr {$input_strip_middle - 0.35 - $core_margin}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -starts_with POWER \
  -offset [pair_offset [expr {$tile_x + $tile_pin_x - $core_margin}] 1.6 1.0 10.8]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $via6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $via7_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $via8_cut_pitch

# The core grid's straps end at the macro grids' keep-out. With the rows' keep-out there too, the rail
# on the edge of the last row below a macro lay on that boundary, and pdngen ended the M5 straps one
# rail short of it: the VSS rail under each tile was joined to the grid only at the row's far ends,
# which gave run 36's worst static drop (VSS 8.64% at a clock buffer in that row). The macro grids
# keep half the rows' keep-out, so the straps reach every rail.
set grid_halo_y [expr {$macro_halo_y / 2.0}]

# Memories: their supply pins are M4 bars across the macro, reached by M5, M6 and M7 straps of
# their own, so that the narrow kernel memories get both nets on M7 too
foreach master [list $plane_memory_master $kernel_memory_master] {
  set pin_x [lindex [supply_pin_middles $master VDD x] 0]
  define_pdn_grid -name $master -voltage_domains CORE -macro -cells [list $master] \
    -halo [list $macro_halo_x $grid_halo_y $macro_halo_x $grid_halo_y]
  add_pdn_stripe -grid $master -layer M5 -width 0.12 -spacing 0.12 -pitch 5.4 -starts_with POWER \
    -offset [pair_offset $pin_x 0.12 0.12 5.4]
  add_pdn_stripe -grid $master -layer M6 -width 0.288 -pitch 5.4 -offset 1.5
  add_pdn_stripe -grid $master -layer M7 -width 0.544 -pitch 10.8 -offset 2.0
  add_pdn_connect -grid $master -layers {M4 M5}
  add_pdn_connect -grid $master -layers {M5 M6}
  add_pdn_connect -grid $master -layers {M6 M7} -cut_pitch $via6_cut_pitch
  add_pdn_connect -grid $master -layers {M7 M8} -cut_pitch $via7_cut_pitch
}

# Tiles: their own grid ends in M6 bars. M7 pairs every 5.4 um join them to M8 straps laid right
# above the bars.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells [list $tile_master] \
  -halo [list $macro_halo_x $grid_halo_y $macro_halo_x $grid_halo_y]
add_pdn_stripe -grid tiles -layer M7 -width 0.544 -spacing 0.156 -pitch 5.4 -starts_with POWER \
  -offset [pair_offset $tile_pin_x 0.544 0.156 5.4]
add_pdn_stripe -grid tiles -layer M8 -width 1.6 -spacing $tile_mesh_spacing \
  -pitch $tile_bar_pitch -offset $tile_mesh_offset -starts_with $tile_mesh_first
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $via6_cut_pitch
add_pdn_connect -grid tiles -layers {M7 M8} -cut_pitch $via7_cut_pitch
add_pdn_connect -grid tiles -layers {M8 M9} -cut_pitch $via8_cut_pitch

# ROW-END STRAPS
# The derivation above feeds each rail from M5 straps on both sides. At a row end the rail is fed
# from one side only, and the core grid's M5 straps (pdngen puts VSS first, at the offset, and VDD
# half a pitch after it) can leave up to a pitch of rail beyond a net's last strap, which carries
# all the current of the cells at the end. The top's ir check of run 84 found both worst drops at
# such ends, under clock buffers: VDD 9.88 mV (1.41%) at the clock root's row on the core's west
# edge, 4.2 um short of the first VDD strap, 5.8 mV of it along the rail; VSS 10.0 mV (1.43%) at
# an H-tree buffer at a row's east end beside a plane memory, 4.7 um beyond the last VSS strap,
# 7.7 mV of it along the rail. So wherever no strap of a net stands within row_end_reach inside a
# row end, that net gets one more core-height M5 strap, 0.3 um inside the end or 0.5 um beside a
# strap of the other net, which the M2-M5 and M5-M6 connections above join to the rails and M6.
set row_end_reach 1.5
set row_end_inset 0.3
set row_end_clear 0.5
set core_m5_first [dict create \
  VSS [expr {$core_margin + $core_m5_offset}] \
  VDD [expr {$core_margin + $core_m5_offset + $core_m5_pitch / 2.0}]]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_ends {}
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  lappend row_ends [list [format %.3f [expr {double([$box xMin]) / $dbu}]] 1]
  lappend row_ends [list [format %.3f [expr {double([$box xMax]) / $dbu}]] -1]
}
set row_ends [lsort -real -index 0 [lsort -unique $row_ends]]

# the regular strap of a net next to x, east of it (side 1) or west of it (side -1)
proc regular_strap {net x side} {
  global core_m5_first core_m5_pitch
  set first [dict get $core_m5_first $net]
  set steps [expr {($x - $first) / $core_m5_pitch}]
  set k [expr {$side > 0 ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$first + $k * $core_m5_pitch}]
}

# the straps of a net near x: both regular neighbours and every row-end strap already chosen
proc straps_near {net x} {
  global row_end_straps
  set near [list [regular_strap $net $x 1] [regular_strap $net $x -1]]
  foreach strap $row_end_straps {
    if {[lindex $strap 0] eq $net} { lappend near [lindex $strap 1] }
  }
  return $near
}

set row_end_straps {}
foreach end $row_ends {
  lassign $end x side
  foreach net {VDD VSS} other {VSS VDD} {
    set served 0
    foreach t [straps_near $net $x] {
      set inside [expr {$side * ($t - $x)}]
      if {$inside >= -1e-6 && $inside <= $row_end_reach + 1e-6} { set served 1 }
    }
    if {$served} { continue }
    set candidates [list [expr {$x + $side * $row_end_inset}]]
    foreach t [straps_near $other $x] {
      lappend candidates [expr {$t - $row_end_clear}] [expr {$t + $row_end_clear}]
    }
    set place {}
    foreach c $candidates {
      set inside [expr {$side * ($c - $x)}]
      if {$inside < 0.15 || $inside > $row_end_reach + 1e-6} { continue }
      set free 1
      foreach t [straps_near $other $c] {
        if {abs($c - $t) < $row_end_clear - 1e-6} { set free 0 }
      }
      if {$free && ($place eq "" || abs($c - $x) < abs($place - $x))} { set place $c }
    }
    if {$place eq ""} {
      utl::error FLW 191 "row end at x $x um: no place for a $net strap within $row_end_reach um"
    }
    lappend row_end_straps [list $net [format %.3f $place]]
  }
}
foreach strap $row_end_straps {
  lassign $strap net x
  add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch $core_m5_pitch -number_of_straps 1 -nets $net \
    -offset [expr {$x - $core_margin}]
}
utl::info FLW 192 "power grid: [llength $row_end_straps] row-end M5 straps for [llength $row_ends] row end positions: $row_end_straps"

pdngen

# the first regular M5 strap of each net where the row-end straps took it to be
foreach net {VSS VDD} {
  set want [expr {round([dict get $core_m5_first $net] * $dbu)}]
  set found 0
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} { continue }
      if {([$box xMin] + [$box xMax]) / 2 == $want} { set found 1 }
    }
  }
  if {!$found} {
    utl::error FLW 194 "no $net M5 strap at x [dict get $core_m5_first $net] um, where the row-end straps assume one"
  }
}
