# Top: the global route after the trees (flow/groute.tcl), with guides that cover their pins after every global
# route (flow/top_guides.tcl) and its timing repair on placement estimates (flow/top_repair.tcl)
source flow/top_guides.tcl
source flow/top_repair.tcl
source flow/groute.tcl
