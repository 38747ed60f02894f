# Bank partition: the specification's limits
kind = "block"
kit  = "asap7"
cells = 44000                      # twice the 22,000-cell estimate

[limits]
ir_drop_pct = 1.0                  # the bank's share of 2.5% per rail

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_128x64 = 1.5, fakeram7_64x256 = 3.0 }

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: 138.024 x 115.56 um, 54% utilization at 1.2:1
[[goal]]
figure = "die_area_um2"
max    = 15951
