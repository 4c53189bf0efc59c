# Options of the ECO stage (flow/common/eco.tcl) for dwe_setup.

# S7's ECO route on the kept wires stopped three times on DRT-1231, at a new
# pin each time (runs/partition_routing.rst). Should the stage change any net
# here, every net is routed again from its guides once the new cells stand.
# Setup is no ECO revision's level, so no disturbance count applies to this
# stage.
set eco_route_all 1
