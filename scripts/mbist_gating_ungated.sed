# The controller with its state registers back on clk, as before gating
s/^module mbist_ctrl$/module mbist_ctrl_ungated/
s/@(posedge state_clk/@(posedge clk/
