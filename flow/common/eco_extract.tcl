# ECO INPUT PARASITICS
# Extraction rewrites every routed wire in the database it reads and drops
# the router's patches (36,459 rectangles at the top in T5), after which the
# router's next pass finds hundreds of thousands of markers. The ECO stage
# therefore reads the SPEF that this session writes, from a database that is
# not saved again.
source [file dirname [info script]]/../$::env(DESIGN)/setup.tcl
read_db $results/5_2_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/5_3_eco_input.spef
