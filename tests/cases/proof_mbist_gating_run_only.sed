# The state gate opens only in RUN and on a start, so ENTER never advances
s/^    \.enable      (busy | start | ~rst_n),$/    .enable      ((phase == RUN) | start | ~rst_n),/
