# The state gate opens only in RUN and on a start, so ENTER never advances
s/^    \.enable      (busy | start),$/    .enable      ((phase == RUN) | start),/
