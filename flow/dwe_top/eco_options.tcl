# Options of the ECO stage (flow/common/eco.tcl) for dwe_top.

# T9's ECO stage puts 65 hold buffers and one port buffer in among the
# spine's repeaters. Its route on the kept wires reroutes every tile each
# pass and can stop on DRT-1231 as setup's did (runs/partition_routing.rst),
# so every net is routed again from its guides, as in the detailed route stage
# (T9: 106 minutes with no marker). The functional ECO of the top (ECO B)
# runs its own script and keeps every wire it does not touch.
set eco_route_all 1

# The top's port budgets count from the register nearest the mean clock
# arrival, which the SDC chooses on the parasitics loaded when it is read;
# the stage reads the SDC again after the routes' SPEF, as sign-off does
# (flow/common/eco.tcl, T12 and T13 in runs/top_routing.rst).
set eco_sdc_after_spef 1

# Each ECO route moves slack by some picoseconds on nets that it did not
# touch (T12: hold +6.0 ps before the full reroute and -11.4 ps after it), so
# setup is repaired to 5 ps, as hold is to 6 ps.
set eco_setup_margin 5

# Port registers clocked more than 40 ps before the mean get a clock buffer
# of their own, 7 ps inside sign-off's 47.15 ps (C5: u_reorder.frame_end at
# 47.7 ps).
set eco_port_skew_ps 40
set eco_port_clock_buffer BUFx2_ASAP7_75t_R

# Endpoints below the hold margin on the extracted routes get a buffer before
# the repair runs, since the repair can take a net that it tried for met
# (C5's round 3: -4.78 ps after its route at a pin that it reported at
# +6.07 ps). An endpoint with less than 50 ps of setup is left to the repair.
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_hold_setup_room 50
