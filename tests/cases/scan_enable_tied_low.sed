# One flop of a chain captures its functional input during shift
/g_bank\[0\]\.u_hist_bank\.forward_count\[10\]\$_DFF_P_ /,/;/ s/\.SCE([^)]*)/.SCE(1'b0)/
