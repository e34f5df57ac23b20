rtl/serow_pkg.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/reset_sync.sv
rtl/sync_2ff.sv
rtl/sram_bank.sv
rtl/hist_bank.sv
rtl/ingress.sv
rtl/scan_seq.sv
rtl/read_mux.sv
rtl/filter_lane.sv
rtl/peak_picker.sv
rtl/pairing.sv
rtl/egress.sv
rtl/ring_node.sv
rtl/cfg_sync.sv
rtl/mbist_ctrl.sv
rtl/serow_rue.sv
