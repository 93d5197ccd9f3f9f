# The new netlist's XNOR before third_q becomes an XOR, so the edits made for
# the original no longer match it
# expect: third_q$_DFF_P_/D differs from the new netlist
s/XNOR2x1_ASAP7_75t_L _204_/XOR2x1_ASAP7_75t_L _204_/
