# ==============================================================================
# fecrx_lanes.limits.toml : lane partition limits of the specification
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 44000          # twice the planned 22,000

# ------------------------------------------------------------------------------
# Clocks by mode
# ------------------------------------------------------------------------------

[timing]
max_delay_ns = 0.45    # Gray pointer bit, launch to first synchronizer stage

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
# Lane data from the PHY, at the partition pin
# ------------------------------------------------------------------------------

[[timing.port]]
name     = ["rx_data_*"]
modes    = ["func"]
input_ns = [0.060, 0.400]
against  = "pin"

# ------------------------------------------------------------------------------
# Power and routing
# ------------------------------------------------------------------------------

[limits]
ir_drop_pct = 0.5      # partition share of the 3% static drop

[power]
corner = "SS"

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# ------------------------------------------------------------------------------
# Outline at RTL freeze
# ------------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 8440          # 111.942 x 75.330 um at 58% start utilization
