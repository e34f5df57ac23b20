# Working copy loaded from the master copy instead of the applied copy
# Rejected by (h)
# Rejected by (i)
s/^      cfg <= applied;$/      cfg <= master;/
