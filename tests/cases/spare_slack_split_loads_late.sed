# Every load of the net of u_scan_seq.state[1] left with 0.1 ns of setup
# slack, so that none may move behind a spare buffer and none may take the
# delay that the buffer adds to its net.
# reason: can be split
s#^\(u_scan_seq\._673_/A\|u_scan_seq\._576_/B\|u_scan_seq\._567_/B1\|u_scan_seq\._368_/A1\|u_scan_seq\._351_/B\|_07409_/B\|_07133_/A\|g_lane\[0\]\.u_filter_lane\.tap_bin\[5\]\$_DFF_P_/SCD\)\t[^\t]*\t#\1\t0.1000\t#
