# ==============================================================================
# eco2_splice_read5_stretched.sed  STATUS[5]'s M4 wires run on over base nets
# ==============================================================================

# Each M4 wire of the new read net is stretched along its track to x = 160 um,
# across the base's own wires there
# expect: router markers on the spliced layout

/^    - eco2_read5 /,/;$/s/^(      NEW M4 \( [0-9]+ [0-9]+ \) \( )[0-9]+( \* \))$/\1160000\2/
