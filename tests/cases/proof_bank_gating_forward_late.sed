# The kept count loads one cycle late, in the cycle it is merged
# Bin counts: 2048
s/^      \.enable      (same_word),$/      .enable      (|forward_mask),/
