# Well taps, also as row end caps
source flow/common/settings.tcl
source flow/hopper/config.tcl
open_stage 4_pdn

tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_piece
global_connect
check_supplies

save_stage 5_taps
