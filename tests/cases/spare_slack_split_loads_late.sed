# Every load of the net of u_scan_seq.state[1] left with 0.1 ns of setup
# slack, so that none may move behind a spare buffer and none may take the
# delay that the buffer adds to its net.
# reason: can be split
s#^\(u_scan_seq\._689_/A\|u_scan_seq\._591_/B1\|u_scan_seq\._588_/C\|u_scan_seq\._582_/B_N\|u_scan_seq\._366_/A2\|_07380_/A_N\|_07282_/B\|u_scan_seq\.wait_count\[0\]\$_DFFE_PP0P_/SCD\)\t[^\t]*\t#\1\t0.1000\t#
