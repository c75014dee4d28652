# Global routing of a placed level, for its congestion only
source flow/common.tcl
open_stage

set_routing_layers -signal $route_layers -clock $route_layers
global_route -allow_congestion -verbose -congestion_report_file [file join $reports $stage.overflow.rpt]
report_stage
