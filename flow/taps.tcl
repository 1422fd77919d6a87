source flow/setup.tcl
load_stage 3_pins

# ROWS AND TAPS
# Row pieces under 14 um beside a macro are dropped, since they would get no tap. The halo keeps the
# rows clear of the SRAM pins and of the macro grid.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.0 -halo_width_y 1.0 -row_min_width 14.0

save_stage 4_taps
