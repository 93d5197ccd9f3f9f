# The new OR gate reads a twice, so first_q no longer takes a OR b
# expect: first_q$_DFF_P_/D differs from the new netlist
s/^\(connect *eco1__201_ B\) b$/\1 a/
