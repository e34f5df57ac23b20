# Request cleared by the core reset again, with the ring's guard kept
# Rejected by (a), (b), (c) or (e)
/^  \/\/ The request has no reset\. A core reset that withdrew a request which the$/,/^  \/\/ the acknowledge low, which brings the loop back to one request\.$/d
/^  always_ff @(posedge core_clk) begin$/{
N
/\n    status_request <= !status_ack_core;$/c\
\  always_ff @(posedge core_clk or negedge core_rst_n) begin\
\    if (!core_rst_n) begin\
\      status_request <= 1'b0;\
\    end else begin\
\      status_request <= !status_ack_core;\
\    end
}
