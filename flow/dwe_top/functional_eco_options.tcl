# Options of the functional ECO (flow/eco/functional_eco.tcl) for dwe_top,
# that is ECO B on the frozen top.

# Each pass of the route on the kept wires visits the whole top: 22 minutes
# on the four threads that setup.tcl sets, in EB2 (runs/top_routing.rst). The
# make rule passes the router's thread count.
set_thread_count $::env(ROUTE_THREADS)

# EB2 placed the 242 new cells abutting frozen ones. The router groups
# abutting cells into one access pattern, and its third pass stopped on
# DRT-1231 at the scan input of a frozen dispatcher flop beside the new cones.
# A site of padding on each side keeps every frozen cell's row group as it
# was routed.
set eco_cell_padding 1

# If the router still stops on DRT-1231, the failing net and every signal net
# with a pin within 3 um of the failing cell lose their wires, and the route
# runs again, up to six times in all.
set eco_route_attempts 6
set eco_reroute_window 3.0

# EB3's ECO netlist failed sign-off's equivalence on u_dispatch.occupancy[5],
# whose change the signatures alone did not show; cones are compared by their
# supports as well.
set eco_compare_support 1

# ECO B's cones take the dispatcher's synchronous reset from the core reset
# register, which also drives the lanes' rst_n. The new loads of any frozen
# net with eight or more of them hang behind a buffer of their own.
set eco_shared_loads 8
set eco_shared_buffer BUFx4_ASAP7_75t_R
