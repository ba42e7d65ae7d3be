source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/bowral_fsc/eco_timing.tcl

# BEFORE
eco_extract $::eco_spef_dir/eco_before.spef
eco_mode func $::eco_spef_dir/eco_before.spef
eco_figures before func
eco_mode shift $::eco_spef_dir/eco_before.spef
eco_figures before shift
