# The kept count loads one cycle late, in the cycle it is merged
s/^    \.enable      (same_word),$/    .enable      (|forward_mask),/
