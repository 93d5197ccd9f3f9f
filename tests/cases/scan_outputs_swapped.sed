# ==============================================================================
# scan_outputs_swapped.sed  Chains 2 and 3 reach each other's scan_out
# ==============================================================================

# expect: scan_out[2] shows the pattern of scan_in[3]

s/\.Y\(scan_out\[2\]\)/.Y(scan_out[3])/
t
s/\.Y\(scan_out\[3\]\)/.Y(scan_out[2])/
