# The read stage gate opens with read_valid, one cycle after the issue
s/^    \.enable      (issue),$/    .enable      (read_valid),/
