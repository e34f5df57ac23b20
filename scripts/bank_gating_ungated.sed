# The bank with every datapath register back on the event clock, as before gating
s/^module hist_bank$/module hist_bank_ungated/
s/@(posedge \(queue\|read\|write\|forward\)_clk)/@(posedge event_clk)/
