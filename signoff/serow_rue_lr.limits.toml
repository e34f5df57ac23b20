# Serow-RUE long-range derivative (2,048 bins a period, twelve 512x64 SRAMs): the specification's limits
kind  = "block"
kit   = "ihp-sg13g2"
cells = 53334                       # at the size ratio of 1.5, a ceiling of 80,000: twice the estimated 40,000 cells

[limits]
ir_drop_pct = 1.6                   # 2% at 1.25 times the peak-load power

[routing]
top_layer        = "Metal5"         # signal routing on Metal1 to Metal5
top_supply_layer = "TopMetal2"      # grid on Metal5, TopMetal1 and TopMetal2

[timing]
max_delay_ns = 7.5                  # crossings and asynchronous inputs: one core clock period

# Clocks
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 7.5                # 133.3 MHz, the 400 MHz TDC reference divided by three
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 40.0               # 25 MHz, asynchronous to the core
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["test_clk"]
modes          = ["shift"]
period_ns      = 50.0               # 20 MHz scan shift
uncertainty_ns = [0.05, 0.25]

# Ports
[[timing.port]]
name      = ["ev_*"]                # west edge: event stream from the TDC arbiter
modes     = ["func"]
input_ns  = [0.0, 2.7]
output_ns = [0.0, 2.7]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = ["res_*"]               # east edge: result stream to the point-cloud packer
modes     = ["func"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]   # north edge: configuration ring
modes     = ["func"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name       = ["scan_*"]             # north edge: scan chains and enable, 20 ns of the test clock
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = ["*"]                  # every other port timed in scan shift: 20 ns of the test clock
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name    = ["*"]                     # clocks, resets and test mode
driver  = "sg13g2_buf_4"
load_ff = 10

# Goals
[[goal]]
figure = "bench_events_per_kcycle"       # peak-load run: one event per cycle over all twelve banks
min    = 1000

[[goal]]
figure = "bench_min_events_per_kcycle"   # any saturated run, one bank included: one event per two cycles
min    = 500

[[goal]]
figure = "bench_max_latency_cycles"      # last histogram word read to result at the east edge
max    = 21
