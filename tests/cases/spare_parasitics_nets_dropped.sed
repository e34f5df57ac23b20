# The parasitics of a hundred nets taken out of the slow corner's file, as
# with parasitics of another layout, so that the slack table must stop.
/^\*D_NET \*12[0-9][0-9] /,/^\*END/d
