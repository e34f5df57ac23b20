# The clock gate of the first spare flip-flops renamed, so that their gate
# is not found.
s/spare_gate_00_slgcp_1/unused_gate_00_slgcp_1/g
