# ==========================================================================
# abstract.tcl  LEF abstract of polcalock
# ==========================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

set stage_db    $::env(HANDOFF_DB)
set handoff_dir $::env(HANDOFF_DIR)

foreach lib $slow_libs { read_liberty $lib }
read_db $stage_db

write_abstract_lef $handoff_dir/$design_top.lef
