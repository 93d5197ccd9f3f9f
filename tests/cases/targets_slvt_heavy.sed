# ==============================================================================
# targets_slvt_heavy.sed  The four commonest logic cells turned to SLVT
# ==============================================================================

# expect: slvt_share

s/^( *- [^ ]+ (INVx1|AO32x1|FAx1|OA332x1)_ASAP7_75t_)L /\1SL /
