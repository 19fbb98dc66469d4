source flow/lib/kit.tcl

set level $::env(LEVEL)
set corner $::env(PORT_CORNER)
set side $::env(PORT_SIDE)
set out $::env(PORT_OUT)
set start [clock milliseconds]

# SUMMARY
# Every figure goes to OUT as 'key value' lines, and the driver trusts the run only when the last
# line is 'complete 1'
set summary [open $out w]

proc record {key value} {
  global summary
  puts $summary "$key $value"
  flush $summary
}

proc stop {reason} {
  global summary
  record failure $reason
  puts "PORT TIMING FAILURE $reason"
  close $summary
  exit 1
}

proc progress {step} {
  global start
  puts [format "PORT TIMING %s after %.1f s" $step [expr {([clock milliseconds] - $start) / 1000.0}]]
}

proc captured {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$code} {
    puts $text
    stop "[lindex $script 0] failed: $message"
  }
  return $text
}

record level $level
record corner $corner
record side $side

source flow/$level/setup.tcl
suppress_msg 1212 1111

# DESIGN
# The block is the routed database with its SPEF and every library of the corner. The view is its
# Liberty alone, instantiated once in a wrapper with the block's ports, and the kit's buffers for
# the drivers.
set driver $::env(PORT_DRIVER)
if {$side eq "block"} {
  source flow/handoff/corner.tcl
  set database $::env(PORT_DB)
  set spef $::env(PORT_SPEF)
  foreach file [list $database $spef] {
    if {![file readable $file]} {
      stop "missing input $file"
    }
  }
  captured {read_corner_views $corner}
  captured {read_db $database}
} else {
  set liberty $::env(PORT_LIBERTY)
  set wrapper $::env(PORT_WRAPPER)
  foreach file [list $liberty $wrapper] {
    if {![file readable $file]} {
      stop "missing input $file"
    }
  }
  define_corners $corner
  foreach file [kit_liberty $corner $vt_base] {
    captured {read_liberty -corner $corner $file}
  }
  foreach name $macro_names {
    captured {read_liberty -corner $corner [kit_macro_liberty $name]}
  }
  captured {read_liberty -corner $corner $liberty}
  if {[get_lib_cells -quiet */$level] eq ""} {
    stop "$liberty has no cell $level"
  }
  captured {read_verilog $wrapper}
  set linking [captured {link_design ${level}_view}]
  if {[regexp -line {^Warning.*not found.*$} $linking line]} {
    stop "the view does not link: $line"
  }
}
progress "design read"

# CONSTRAINTS
# The mode that the views are written in, with the clock ideal while the SDC is read, so that the
# port budgets count from the clock pin. Then every port is timed from the clock edge at the pin,
# without uncertainty or source latency, with the mode's derates: the views' check tables carry
# them (flow/stages/7_check_tables.tcl), and the view's delay arcs get them here as any cell's do.
# The SPEF is read after the SDC's loads, which are timed wrongly until it is read again.
set ::flow_scan_free 1
set ::flow_no_drivers 1
set constraints [captured {read_sdc constraints/${level}_func.sdc}]
foreach line [split $constraints "\n"] {
  if {[regexp {Warning} $line] && [regexp -nocase {not found|no valid objects|no match} $line]} {
    stop "the SDC names something that does not exist: [string trim $line]"
  }
}
set_clock_uncertainty 0 [all_clocks]
set_clock_latency -source 0 [all_clocks]
set_propagated_clock [all_clocks]
set clock [lindex [all_clocks] 0]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay 0 -clock $clock $inputs
set_output_delay 0 -clock $clock $outputs
if {$side eq "block"} {
  captured {read_spef $spef}
}
progress "constraints read"

# PORT FIGURES
# Inputs: the setup and hold constraint against the clock pin, found as write_timing_model finds
# them, from the worst path that starts at the port. Outputs: the latest and earliest arrival after
# the clock edge at the pin. A path from an input straight to an output is kept apart.
proc ps {value} {
  return [format %.3f [sta::time_sta_ui $value]]
}

proc input_figures {port condition} {
  set name [get_full_name $port]
  foreach {check path_delay} {setup max hold min} {
    set worst ""
    set through ""
    foreach end [find_timing_paths -from $port -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1] {
      set arrival [$end data_arrival_time]
      if {[$end is_output_delay]} {
        set value $arrival
        if {$through eq "" || ($check eq "setup" ? $value > $through : $value < $through)} {
          set through $value
        }
        continue
      }
      if {![$end is_check] && ![$end is_path_delay]} continue
      set latency [$end target_clk_delay]
      if {$check eq "setup"} {
        set value [expr {$arrival - $latency + [$end margin]}]
      } else {
        set value [expr {$latency - $arrival + [$end margin]}]
      }
      if {$worst eq "" || $value > $worst} {
        set worst $value
      }
    }
    if {$worst ne ""} {
      record figure "$name $check $condition [ps $worst]"
    }
    if {$through ne ""} {
      record figure "$name ${check}_through $condition [ps $through]"
    }
  }
}

proc output_figures {port condition} {
  set name [get_full_name $port]
  foreach {check path_delay} {clock_to_output_max max clock_to_output_min min} {
    set ends [find_timing_paths -to $port -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1]
    foreach end $ends {
      if {[$end is_output_delay] && [get_name [$end target_clk]] eq [get_name $::clock]} {
        record figure "$name $check $condition [ps [$end data_arrival_time]]"
        break
      }
    }
  }
}

proc all_figures {condition ports} {
  foreach port $ports {
    if {[lsearch -exact $::inputs $port] >= 0} {
      input_figures $port $condition
    } else {
      output_figures $port $condition
    }
  }
  progress "$condition figures"
}

foreach port [concat $inputs $outputs] {
  record port "[get_full_name $port] [expr {[lsearch -exact $inputs $port] >= 0 ? "input" : "output"}]"
}
foreach port [all_inputs] {
  if {[lsearch -exact $inputs $port] < 0} {
    record clock_port [get_full_name $port]
  }
}

# Ports without drivers are what the views are written for. The inputs are timed again at one point
# of the check tables' grid (100 ps at the clock pin, 25 ps at the data pins), where the view reads its
# table without interpolation. With the SDC's driver the figures are only reported: the view lumps the
# wire behind each pin into the pin's capacitance, which the driver's delay then sees whole.
all_figures ideal [concat $inputs $outputs]
set clock_ports {}
foreach port [all_inputs] {
  if {[lsearch -exact $inputs $port] < 0} {
    lappend clock_ports $port
  }
}
set_input_transition 100 $clock_ports
set_input_transition 25 $inputs
all_figures slewed $inputs
set_input_transition 0 $clock_ports
set_input_transition 0 $inputs
if {$driver ne ""} {
  set_driving_cell -lib_cell $driver $inputs
  all_figures driven $inputs
}

record complete 1
close $summary
exit 0
