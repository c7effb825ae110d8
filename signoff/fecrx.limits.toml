# ==============================================================================
# fecrx.limits.toml : top-level limits of the specification
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 100000         # twice the corrected 50,000 own cells

# ------------------------------------------------------------------------------
# Clocks by mode
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["rxclk_*"]
modes          = ["func"]
period_ns      = 0.9999          # 1.000 GHz + 100 ppm
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 0.941           # 1.0625 GHz
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["tck"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.050]

# ------------------------------------------------------------------------------
# Ports by interface
# ------------------------------------------------------------------------------

[[timing.port]]
name     = ["rx_data_*"]
modes    = ["func"]
input_ns = [0.060, 0.400]
against  = "pin"

[[timing.port]]
name      = ["beat_*"]
modes     = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name     = ["credit_*"]
modes    = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name      = ["cfg_*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

# ------------------------------------------------------------------------------
# Power and routing
# ------------------------------------------------------------------------------

[limits]
ir_drop_pct = 2.5      # top share of the 3% static drop

[power]
corner                       = "SS"
macro_mw.fakeregfile_32x46   = 3.0     # estimate at full rate

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------------------
# Outline at RTL freeze, and throughput and latency from the bench
# ------------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 64140         # 483.732 x 132.570 um at 54% start utilization

[[goal]]
figure = "bench_min_gbps"
min    = 512.0

[[goal]]
figure = "bench_max_latency_cycles"
max    = 14
