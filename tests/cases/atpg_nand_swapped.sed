# One gate ahead of the pairing unit's held window built as NOR where the netlist has NAND.
# The instance is that of the final netlist of release 1.1 (its NAND drives held_window[0] straight);
# on another netlist the name may not exist, and make fault-coverage then fails with 'changes nothing'.
s/^\( *\)sg13g2_nand2_1 \(\\u_pairing\._08437_ \)/\1sg13g2_nor2_1 \2/
