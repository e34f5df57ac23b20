# The Q net of one read mux flop declared under another name in the dump
s/^\(\$var wire 1 [^ ]* \)\\u_read_mux\.mouth\[0\] \$end$/\1\\u_read_mux.mouth_0 $end/
