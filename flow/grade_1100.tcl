# ==============================================================================
# grade_1100.tcl  Layout settings of the 1.1 GHz grade, read after settings.tcl
# ==============================================================================

# Only what the grade changes stands here; every other setting is release
# 1.2's.
