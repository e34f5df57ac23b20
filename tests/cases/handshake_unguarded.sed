# Mirror loads from a request already raised when the ring leaves reset
# Rejected by (b)
s/^  assign mirror_load = status_request_ring && !status_ack && status_armed;$/  assign mirror_load = status_request_ring \&\& !status_ack;/
