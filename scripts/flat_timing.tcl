source [file join [file dirname [info script]] flat_load.tcl]

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]
set result [open $::env(FLAT_RESULT) w]
puts $result $annotation_line
if { [llength $bare] > 0 || $partial > 0 } {
  puts $result "unannotated: [lrange $bare 0 9]"
  close $result
  error $annotation_line
}

# UNTIMED ENDPOINTS
# The opened SE pins are endpoints without a driver and count apart.
sta::redirect_string_begin
check_setup -unconstrained_endpoints -no_clock -verbose
set untimed [sta::redirect_string_end]
set unconstrained 0
set unclocked 0
set section ""
foreach line [split $untimed "\n"] {
  if { [regexp {^Warning: There are \d+ unconstrained endpoints\.$} $line] } {
    set section endpoints
  } elseif { [regexp {^Warning: There are \d+ unclocked register/latch pins\.$} $line] } {
    set section clocks
  } elseif { [regexp {^  (\S+)$} $line -> name] && $section ne "" } {
    if { $section eq "clocks" } {
      incr unclocked
    } elseif { ![dict exists $opened $name] } {
      incr unconstrained
    }
  } elseif { [string trim $line] ne "" } {
    close $result
    error "check_setup said what this script does not read: $line"
  }
}
puts $result "untimed $unconstrained unconstrained endpoints, $unclocked register clock pins without a clock"

# SLACK
# With no constrained path the worst slack comes back as infinity.
set worst [sta::worst_slack_cmd $side]
if { abs($worst) > 1e-3 } {
  close $result
  error "no constrained $check path"
}
set wns [sta::time_sta_ui $worst]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
set violations [sta::endpoint_violation_count $side]

# SLEW
# Sign-off times the top on the lanes' views, which give a lane input no
# slew limit, so a top net's slew at a lane's input is judged here only.
# Both figures come in the libraries' unit, ps.
if { [sta::max_slew_check_limit] <= 0 || [sta::max_slew_check_limit] > 1e6 } {
  close $result
  error "no slew limit found"
}
set slew_count [sta::max_slew_violation_count]
set slew_slack [sta::max_slew_check_slack]
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 1
set slew_report [sta::redirect_string_end]
set slew_worst none
foreach line [split $slew_report "\n"] {
  if { [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> pin] } {
    set slew_worst $pin
    break
  }
}
if { $slew_count > 0 && $slew_worst eq "none" } {
  close $result
  error "report_check_types listed no slew violator of the $slew_count counted"
}
set slew_line [format "slew %d pins over their limit, least slew slack %.1f ps" $slew_count $slew_slack]
if { $slew_count > 0 } {
  append slew_line " at $slew_worst"
}
puts $result $slew_line

# WORST ENDPOINTS
set paths [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
if { [llength $paths] == 0 } {
  close $result
  error "no $check path found"
}
foreach path [lrange $paths 0 9] {
  puts $result [format "path %.1f %s from %s" [get_property $path slack] \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}
puts $result [format "result %s %s %s %.1f %.1f %d %d %d" $check $mode $corner $wns $tns $violations \
  $unconstrained $unclocked]
close $result

set report $::env(FLAT_REPORT)
report_checks -path_delay $side -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay $side -format end -group_path_count 50 -endpoint_path_count 1 -digits 1 >> $report
set stream [open $report a]
puts $stream $slew_report
close $stream
