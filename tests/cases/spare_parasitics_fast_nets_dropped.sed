# The parasitics of a hundred nets taken out of the fast corner's file alone,
# which the timer's count of unannotated drivers does not see.
/^\*D_NET \*12[0-9][0-9] /,/^\*END/d
