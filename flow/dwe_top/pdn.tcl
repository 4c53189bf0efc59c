# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M5 and M6 serve the top's own rows, M7 lands on the lanes' M6 pins, and
# M8 and M9 carry the supply from the bumps. The M9 straps are the pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 and V8 arrays break the cut spacing of the DRC deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# The core grid's stripes stop at this halo around each partition. With the
# placement halo (1.08 um) the M5 stripes ended exactly on the outer rails of
# the spine's rows, which then got no M2-M5 via outside the plain channels,
# and their VSS dropped 12.08% in T5. Half the placement halo lets the stripes
# cross those rails.
set grid_halo [expr {$macro_halo / 2}]
define_pdn_grid -name lanes -macro -cells dwe_lane -voltage_domains CORE \
  -halo [lrepeat 4 $grid_halo]
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
define_pdn_grid -name setup -macro -cells dwe_setup -voltage_domains CORE \
  -halo [lrepeat 4 $grid_halo]
add_pdn_connect -grid setup -layers {M5 M6}

pdngen
