# Eight more loads on the net of u_scan_seq.state[1], sixteen in all, so that
# no split can leave both the net and the spare buffer within eight loads.
# reason: keeps the net and the buffer within the fanout limit
s/^\( *- _02234_ ( u_scan_seq\._673_ A )\)/\1 ( u_scan_seq._673_ B ) ( u_scan_seq._576_ C ) ( u_scan_seq._567_ A1 ) ( u_scan_seq._567_ A2 ) ( u_scan_seq._368_ A2 ) ( u_scan_seq._351_ A ) ( _07409_ A ) ( _07133_ B )/
