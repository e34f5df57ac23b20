# Apply acknowledge falls after the load while the request is still high
# Rejected by (f)
# Rejected by (i)
s/^    end else if (!cfg_request_core && !load_pending) begin$/    end else if (!load_pending) begin/
