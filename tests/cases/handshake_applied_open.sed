# Applied copy written at every apply strobe, even while a transfer is pending
# Rejected by (g)
# Rejected by (i)
s/^    \.enable      (apply_accept),$/    .enable      (apply_write),/
