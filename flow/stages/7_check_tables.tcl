# CHECK TABLES
# write_timing_model gives each input a scalar setup and hold, found with ideal edges at the data and
# clock pins and without derates, which it ignores. At the top the tile's pins see up to 122 ps of
# clock slew and over 1 ns of data slew, so each check is measured again here, in the session that
# wrote the view, with the mode's derates on a grid of both slews, and written as a table.

set check_clock_slews {0 30 60 100 150 220}
set check_data_slews {0 25 50 100 200 300}
# The kit's 320 ps limit at the first cell, less 20 ps for the difference between the flow's and
# sign-off's extraction; the wire behind a tile pin added under 1 ps on run 57
set check_input_max_transition 300
# Beyond the grid a clock slew would be extrapolated
set check_clock_max_transition 220

proc check_from_slack {port check edge period} {
  if {$check eq "setup"} {
    set slack [get_property $port slack_max_$edge]
  } else {
    set slack [get_property $port slack_min_$edge]
  }
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return ""
  }
  return [expr {$check eq "setup" ? $period - $slack : -$slack}]
}

# As write_timing_model finds a check, from the worst path end that starts at the port. A multicycle
# or a max delay without clock latency (the top's rst_n) makes the slack's form differ from it.
proc check_from_paths {port check edge} {
  set path_delay [expr {$check eq "setup" ? "max" : "min"}]
  set worst ""
  foreach end [find_timing_paths -${edge}_from $port -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1] {
    if {![$end is_check] && ![$end is_path_delay]} continue
    set arrival [$end data_arrival_time]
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
  if {$worst eq ""} {
    return ""
  }
  return [sta::time_sta_ui $worst]
}

proc measure_checks {file tag clock_slew data_slew by_paths} {
  set inputs [all_inputs -no_clocks]
  set period [get_property [get_clocks clk] period]
  set_input_transition $clock_slew [get_ports clk]
  set_input_transition $data_slew $inputs
  foreach port $inputs {
    set name [get_full_name $port]
    foreach check {setup hold} {
      foreach edge {rise fall} {
        if {[dict exists $by_paths "$name $check $edge"]} {
          set value [check_from_paths $port $check $edge]
        } else {
          set value [check_from_slack $port $check $edge $period]
        }
        if {$value ne ""} {
          puts $file [format "%s\t%s\t%s\t%s\t%s\t%s\t%.6f" $tag $name $check $edge $clock_slew $data_slew $value]
        }
      }
    }
  }
}

# Each input launches at the clock edge at its pin. set_input_delay replaces the SDC's delay of the
# same clock and drops its reference pin.
proc inputs_at_the_edge {} {
  set_input_delay 0 -clock clk [all_inputs -no_clocks]
}

proc write_check_tables {view samples propagated} {
  global check_clock_slews check_data_slews check_input_max_transition check_clock_max_transition

  # Checks whose slack does not give write_timing_model's figure are measured from path ends
  inputs_at_the_edge
  set_input_transition 0 [get_ports clk]
  set_input_transition 0 [all_inputs -no_clocks]
  set period [get_property [get_clocks clk] period]
  set by_paths [dict create]
  foreach port [all_inputs -no_clocks] {
    foreach check {setup hold} {
      foreach edge {rise fall} {
        set from_slack [check_from_slack $port $check $edge $period]
        set from_paths [check_from_paths $port $check $edge]
        if {$from_slack eq "" && $from_paths eq ""} continue
        if {$from_slack eq "" || $from_paths eq "" || abs($from_slack - $from_paths) > 0.01} {
          dict set by_paths "[get_full_name $port] $check $edge" 1
        }
      }
    }
  }
  utl::info FLW 73 "check tables: [dict size $by_paths] checks measured from path ends: [join [lsort -unique [lmap key [dict keys $by_paths] {lindex $key 0}]] {, }]"

  set file [open $samples w]
  measure_checks $file ideal 0 0 $by_paths

  # The mode's derates again, with no uncertainty and the tree as before
  read_flow_constraints
  set_clock_uncertainty 0 [all_clocks]
  if {$propagated} {
    set_propagated_clock [all_clocks]
  }
  set_clock_latency -source 0 [all_clocks]
  inputs_at_the_edge
  foreach clock_slew $check_clock_slews {
    foreach data_slew $check_data_slews {
      measure_checks $file derated $clock_slew $data_slew $by_paths
    }
  }
  close $file

  if {[catch {exec python3 flow/stages/7_check_tables.py --view $view --samples $samples --clock clk \
               --max-transition $check_input_max_transition --clock-max-transition $check_clock_max_transition} message]} {
    utl::error FLW 71 "check tables for $view failed: $message"
  }
  utl::info FLW 72 $message
}
