# Top: the routing stage (flow/route.tcl), with guides that cover their pins after every global route
# (flow/top_guides.tcl), guides cut into pieces before every detailed route (flow/top_detailed.tcl) and its timing
# repair on placement estimates (flow/top_repair.tcl)
source flow/top_guides.tcl
source flow/top_detailed.tcl
source flow/top_repair.tcl
source flow/route.tcl
