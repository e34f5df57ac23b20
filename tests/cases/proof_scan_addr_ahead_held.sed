# The first read-ahead after a frame end keeps the address held from before
/^ *address_next\[lane\] *= wrap_address(4'(lane), ahead_offset\[3:2\]);$/d
