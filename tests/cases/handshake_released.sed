# The released crossing, with the status request and the apply acknowledge cleared by the core reset and no ring guard
# Rejected by (a), (b), (c) or (e)
# Rejected by (f) or (g)
# Rejected by (i)
/^  logic status_armed;$/d
s/^  assign mirror_load = status_request_ring && !status_ack && status_armed;$/  assign mirror_load = status_request_ring \&\& !status_ack;/
/^  \/\/ A request already raised when the ring leaves reset may come from a$/,/^$/d
/^  \/\/ The request has no reset\. A core reset that withdrew a request which the$/,/^  \/\/ the acknowledge low, which brings the loop back to one request\.$/d
s/^  \/\/ ring is reset in between\. The acknowledge has no reset\. A core reset that$/  \/\/ ring is reset in between./
/^  \/\/ dropped it while the request was still high would take that request a$/,/^  \/\/ lost to a core reset is made up by the reload after the clear\.$/d
s/^  \/\/ reset is cancelled once the ring has seen it\. A core reset that ends before$/  \/\/ reset is acknowledged without a BIST and never runs after the reset./
/^  \/\/ the ring samples it leaves the request to run once after the clear\.$/d
/^  always_ff @(posedge core_clk) begin$/{
N
/\n    status_request <= !status_ack_core;$/c\
\  always_ff @(posedge core_clk or negedge core_rst_n) begin\
\    if (!core_rst_n) begin\
\      status_request <= 1'b0;\
\    end else begin\
\      status_request <= !status_ack_core;\
\    end
/\n    if (request_seen) begin$/c\
\  always_ff @(posedge core_clk or negedge core_rst_n) begin\
\    if (!core_rst_n) begin\
\      cfg_ack <= 1'b0;\
\    end else if (request_seen) begin
}
