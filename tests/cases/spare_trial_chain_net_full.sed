# Eight more loads on the scan net out of every spare flip-flop, so that a
# flip-flop that the patch takes would drive more than eight loads once its
# new loads join. Only the count of loads after the change catches it.
# reason: over the fanout limit
s/^\( *- spare_[0-9]*_sdfrbpq_1_0_scan ( spare_[0-9]*_sdfrbpq_1_0 Q )\)/\1 ( u_ring_node._0600_ A ) ( u_ring_node._0601_ A ) ( u_ring_node._0602_ A ) ( u_ring_node._0603_ A ) ( u_ring_node._0604_ A ) ( u_ring_node._0605_ A ) ( u_ring_node._0606_ A ) ( u_ring_node._0607_ A )/
