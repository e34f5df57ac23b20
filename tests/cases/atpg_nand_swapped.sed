# One gate ahead of the pairing unit's held window built as NOR where the netlist has NAND
s/^\( *\)sg13g2_nand2_1 \(\\u_pairing\._08409_ \)/\1sg13g2_nor2_1 \2/
