source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/bowral_fsc/eco_timing.tcl

# AFTER
eco_extract $::eco_spef_dir/eco_after.spef
eco_mode func $::eco_spef_dir/eco_after.spef
eco_figures after func
eco_mode shift $::eco_spef_dir/eco_after.spef
eco_figures after shift

