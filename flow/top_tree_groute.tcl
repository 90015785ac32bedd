# Top: the global route after the trees (flow/top_groute.tcl, flow/groute.tcl), with guides that cover their pins
# (flow/top_guides.tcl)
source flow/top_guides.tcl
source flow/top_groute.tcl
