# ==============================================================================
# grade_energy_parasitics_mixed.sed  The grade's wires from the other source
# ==============================================================================

# expect: parasitics

s/^(parasitics +)read from /\1extracted with /
t
s/^(parasitics +)extracted with /\1read from /
