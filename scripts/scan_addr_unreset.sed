# The scan address register of scan_seq without its reset, as a module of its own
s/^module scan_seq$/module scan_seq_unreset/
/^ *scan_addr_lane <= /d
s/^  always_ff @(posedge gated_clk) begin$/&\n    scan_addr_lane <= address_next;/
