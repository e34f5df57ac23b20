# Core taken as reloaded by its reset, so the clear ends without a reload of the applied copy
# Rejected by (i)
s/^      reloaded <= 1'b0;$/      reloaded <= 1'b1;/
