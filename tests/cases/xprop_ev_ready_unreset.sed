# The event port's ready register loses its reset value
s/^\( *\)ev_ready <= 1'b0;/\1ev_ready <= ev_ready;/
