# Holding register captures whenever the request is low, whatever the acknowledge
# Rejected by (e)
s/^  assign status_capture = !status_request && !status_ack_core;$/  assign status_capture = !status_request;/
