source [file join [file dirname [info script]] setup.tcl]
read_db $build/2_2_pins.odb

# The engines are tapped with TAPCELL_ASAP7_75t_L, and sign-off's wells check counts their taps only where this
# level places the same master, so both levels use it. The spine rows already stop 2 um short of the engines, so no
# halo cuts them again.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 0 -halo_width_y 0

write_db $build/2_3_tapcell.odb
