# The write-side gate opens one cycle late, with wait_valid or write_valid
s/^    \.enable      (read_valid | wait_valid),$/    .enable      (wait_valid | write_valid),/
