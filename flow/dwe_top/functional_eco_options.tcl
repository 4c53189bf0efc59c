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
# register, which also drives the lanes' rst_n. Their new loads on a frozen
# net hang behind a buffer of their own, placed at the net's driver, when
# the ECO would add 4 fF or more to the net against the frozen design, or
# when the frozen setup slack at the driver is under 200 ps and it would add
# more than the buffer's pin.
# - In C6 the register's output and the inverter after it each took one new
#   load, a buffer 80 um away that carried the new cones; the wires added
#   15.5 and 13.2 fF (SPEF) and the path into lane 3's tags came 110 ps later,
#   -29.2 ps in flat timing. 0.2 fF for each um of half-perimeter is what
#   those wires measured (15.5 fF on about 81 um).
# - The top reads a lane's reset input through one budget of its view: C6's
#   top read +143.1 ps at the register where flat timing read +81.1 ps.
#   200 ps covers those 62 ps, and the push of a kept 4 fF on an INVx1 at SS
#   (about 22 ps, from the 50 ps and 23 ps that 13.6 fF cost in C6), with
#   over 100 ps to spare.
set eco_shared_cap 4.0
set eco_wire_cap 0.2
set eco_shared_slack 200.0
set eco_shared_buffer BUFx4_ASAP7_75t_R
