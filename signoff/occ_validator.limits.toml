# Validator top level: the specification's limits
kind = "block"
kit  = "asap7"
cells = 32000                      # twice the top's own 16,000-cell estimate

[limits]
ir_drop_pct = 1.5                  # the top's share of 2.5% per rail

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["reg_clk"]
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Transport engine ports
[[timing.port]]
name       = ["treq_*", "trsp_*"]
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4

# Memory controller ports
[[timing.port]]
name       = ["mrd_*", "mwr_*", "mrq_*"]
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4

# Register port
[[timing.port]]
name      = ["reg_req", "reg_ack", "reg_write", "reg_addr*", "reg_wdata*", "reg_rdata*"]
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

# Sustained uncontended eight-write batches
[[goal]]
figure = "bench_commit_interval_cycles"
max    = 9.0

# Outline at RTL freeze: 711.18 x 355.59 um, 2:1 around two rows of four banks
[[goal]]
figure = "die_area_um2"
max    = 252889
