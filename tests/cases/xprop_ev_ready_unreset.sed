# The event port's ready register loses its reset value
s/^\( *\)port_ready <= 1'b0;/\1port_ready <= port_ready;/
