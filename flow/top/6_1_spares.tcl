# Spare-cell clusters and the revision byte's tie cells on the globally placed top
source flow/common/settings.tcl
source flow/top/config.tcl
open_stage 6_global_place
read_hopper_views SS
source flow/common/spares.tcl

set rows [spare_clusters $spare_grid $spare_units clk]
spare_revision_pairs $rows $revision_cells
global_connect
check_supplies
spare_write_report $build/reports/6_1_spares.txt

save_stage 6_1_spares
