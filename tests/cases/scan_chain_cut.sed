# One chain cut in the middle, its next flop fed from a constant
/g_bank\[0\]\.u_hist_bank\.forward_count\[10\]\$_DFF_P_ /,/;/ s/\.SCD([^)]*)/.SCD(1'b0)/
