# Spare group 40, one of the spine's, renamed, so that cells near it lie
# beyond the spine's limit and within that of the channels.
s/^\( *\)- spare_040_/\1- unused_040_/
