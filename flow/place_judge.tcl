# a floorplan's judgement at placement: global route on the placed design,
# its overflow and congestion, and the placed timing at SS and FF with the
# flow's constraints (scan flops, clock gates, derates and uncertainty in,
# ideal clocks), before any clock tree or routing
source flow/corners.tcl
source flow/timing.tcl
set results $::env(RESULTS_DIR)
read_db $results/7_place.odb

read_constraints
source $setrc_file
set_wire_rc -clock -layer M5

# the same layers and adjustment as the routing stage
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $results/judge/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
timing_summary judge

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -scenes ss \
  -fields {slew cap fanout} -digits 1 > $results/judge/setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -scenes ff -digits 1 > $results/judge/hold.rpt

# endpoints within 50 ps of failing at SS, one path each, for the table of
# failing and near-failing endpoints by unit and stage
set endpoints [open $results/judge/endpoints_ss.tsv w]
puts $endpoints "clock\tstart\tend\tslack_ps"
foreach clock {vclk hclk} {
  foreach path [find_timing_paths -path_group $clock -path_delay max -scenes ss -sort_by_slack \
                  -group_path_count 100000 -endpoint_path_count 1 -slack_max 50.0] {
    puts $endpoints [format "%s\t%s\t%s\t%.1f" $clock [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}
close $endpoints
