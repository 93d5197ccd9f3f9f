# ==============================================================================
# spares_master_swapped.sed  An AOI21 of the wrong drive
# ==============================================================================

# expect: spare_c52_aoi21 is AOI21xp5_ASAP7_75t_L, not AOI21x1_ASAP7_75t_L

s/^( +- spare_c52_aoi21 )AOI21x1_ASAP7_75t_L/\1AOI21xp5_ASAP7_75t_L/
