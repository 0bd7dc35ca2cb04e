# ==========================================================================
# detail_place.tcl  Repair, legal placement and checks of polcalock
# ==========================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

open_stage 5_stitch
read_timing
set_dont_use $dont_use_cells

# Slew, load and fanout after stitching
estimate_parasitics -placement
repair_design
global_connect

detailed_placement
check_placement -verbose

save_stage 6_detail_place
write_verilog $layout_dir/6_detail_place.v
report_stage detail_place 1

# Congestion estimate from a global route, not kept
global_route -allow_congestion -verbose -congestion_report_file $layout_dir/congestion.rpt
