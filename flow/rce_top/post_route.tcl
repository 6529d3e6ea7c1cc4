# Top after detailed routing

source $::env(FLOW_SCRIPTS)/../tools/route_repair.tcl
source $::env(FLOW_SCRIPTS)/rce_top/last_violations.tcl
