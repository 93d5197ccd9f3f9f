# ==============================================================================
# views_lef_unknown_statement.sed  A statement the reader does not know
# ==============================================================================

# expect: unparsed line

s/^  CLASS BLOCK ;$/  CLASS BLOCK ;\n  PROPERTY hardened 1 ;/
