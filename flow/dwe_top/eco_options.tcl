# Options of the ECO stage (flow/common/eco.tcl) for dwe_top.

# T9's ECO stage puts 65 hold buffers and one port buffer in among the
# spine's repeaters. Its route on the kept wires reroutes every tile each
# pass and can stop on DRT-1231 as setup's did (runs/partition_routing.rst),
# so every net is routed again from its guides, as in the detailed route stage
# (T9: 106 minutes with no marker). The functional ECO of the top (ECO B)
# runs its own script and keeps every wire it does not touch.
set eco_route_all 1
