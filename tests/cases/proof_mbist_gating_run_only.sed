# The state gate opens only in RUN, on a start and in reset, so ENTER never advances
s/^      \.enable      (busy | start | ~rst_n),$/      .enable      ((phase == RUN) | start | ~rst_n),/
