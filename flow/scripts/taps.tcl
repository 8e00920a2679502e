# ----------------------------------------------------------------------------
# taps.tcl
# Well taps, end caps and macro keep-outs
# ----------------------------------------------------------------------------

source [file dirname [info script]]/open.tcl

open_stage 2_3_macros.odb

# Rows are cut 2 um around each SRAM. The halo keeps cells clear of the SRAM
# pins and makes room for the M5 straps over its edge.
set halo 2.0

tapcell \
    -distance        25 \
    -tapcell_master  TAPCELL_ASAP7_75t_L \
    -endcap_master   TAPCELL_ASAP7_75t_L \
    -halo_width_x    $halo \
    -halo_width_y    $halo

save_stage 2_4_taps.odb
