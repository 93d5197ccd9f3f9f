# A cell that no Liberty file describes
# expect: unknown or unsupported cells: XNOR2x9_ASAP7_75t_L
s/XNOR2x1_ASAP7_75t_L _204_/XNOR2x9_ASAP7_75t_L _204_/
