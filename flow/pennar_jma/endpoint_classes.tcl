# ----------------------------------------------------------------------
# endpoint_classes.tcl   Failing setup endpoints of a placed stage
# ----------------------------------------------------------------------

source flow/pennar_jma/setup.tcl
source flow/lib/reports.tcl

load_stage placed
estimate_parasitics -placement
functional_setup 1

# One row per endpoint under the slack given in ps (0, the failing ones,
# by default): its worst path's start, slack, data arrival and the number
# of cell stages on it
set slack_max [expr {[info exists ::env(CLASS_SLACK_MAX)] ? $::env(CLASS_SLACK_MAX) : 0}]
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_max]
set out [open $build_dir/placed_failing_endpoints.tsv w]
puts $out "endpoint\tstartpoint\tslack_ps\tarrival_ps\tstages"
foreach end $ends {
  set points [get_property $end points]
  set stages 0
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr stages
    }
  }
  puts $out [format "%s\t%s\t%.1f\t%.1f\t%d" [get_full_name [get_property $end endpoint]] \
    [get_full_name [get_property $end startpoint]] [get_property $end slack] \
    [get_property [lindex $points end] arrival] $stages]
}
close $out

# The worst path of every unit's endpoints, in full
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max $slack_max -fields {fanout cap slew} \
  -digits 1 > $build_dir/placed_failing_paths.txt
puts "endpoint_classes: [llength $ends] endpoints under $slack_max ps"
