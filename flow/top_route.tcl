# Top: the routing stage (flow/route.tcl), with guides that cover their pins after every global route
# (flow/top_guides.tcl), since its repair on the global route restores nets from their guides as the tree stage's
# does
source flow/top_guides.tcl
source flow/route.tcl
