# Eight more loads on the net of u_scan_seq.state[1], sixteen in all, so that
# no split can leave both the net and the spare buffer within eight loads.
# reason: keeps the net and the buffer within the fanout limit
s/^\( *- _02234_ ( u_scan_seq\._[0-9]*_ [A-Z0-9_]* )\)/\1 ( u_scan_seq._598_ A1 ) ( u_scan_seq._360_ B ) ( u_scan_seq._420_ A2 ) ( u_scan_seq._432_ B1 ) ( u_scan_seq._444_ B1 ) ( u_scan_seq._451_ B1 ) ( u_scan_seq._460_ B1 ) ( u_scan_seq._363_ B )/
