# The south-west spare group renamed, so that the layout has one group fewer.
s/^\( *\)- spare_000_/\1- unused_000_/
