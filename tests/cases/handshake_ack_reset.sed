# Apply acknowledge cleared by the core reset again
# Rejected by (f) or (g)
# Rejected by (i)
/^  always_ff @(posedge core_clk) begin$/{
N
/\n    if (request_seen) begin$/c\
\  always_ff @(posedge core_clk or negedge core_rst_n) begin\
\    if (!core_rst_n) begin\
\      cfg_ack <= 1'b0;\
\    end else if (request_seen) begin
}
