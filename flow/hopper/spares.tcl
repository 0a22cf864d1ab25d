# Spare-cell clusters on the globally placed hopper
source flow/common/settings.tcl
source flow/hopper/config.tcl
open_stage 7_global_place
source flow/common/spares.tcl

spare_clusters $spare_grid $spare_units clk
global_connect
check_supplies
spare_write_report $build/reports/7_1_spares.txt

save_stage 7_1_spares
