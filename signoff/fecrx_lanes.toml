# ==============================================================================
# fecrx_lanes.toml : lane partition sign-off configuration
# ==============================================================================

include = "signoff/fecrx_lanes.limits.toml"
design  = "designs/fecrx_lanes.json"

[files]
synth = "build/lanes/synth.v"
def   = "build/lanes/final.def"
gds   = "build/lanes/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fecrx_lanes.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fecrx_lanes.shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets, drivers and loads
# ------------------------------------------------------------------------------

[[timing.port]]
name     = ["rx_data_*"]
modes    = ["func"]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 4

[[timing.port]]
name     = ["col_ready_*", "lane_dead_*", "lane_symerr_*", "reg_valid", "reg_write", "reg_addr*", "reg_wdata*", "scan_in"]
modes    = ["func"]
input_ns = [0.020, 0.350]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 4

[[timing.port]]
name      = ["col_data_*", "col_index_*", "col_valid_*", "lane_up_*", "lane_fault_*", "reg_rdata*", "reg_ack", "scan_out"]
modes     = ["func"]
output_ns = [0.0, 0.641]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name     = ["scan_in", "rx_data_*", "col_ready_*", "lane_dead_*", "lane_symerr_*", "reg_valid", "reg_write", "reg_addr*", "reg_wdata*"]
modes    = ["shift"]
input_ns = [0.020, 0.350]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 4

[[timing.port]]
name      = ["scan_out", "col_data_*", "col_index_*", "col_valid_*", "lane_up_*", "lane_fault_*", "reg_rdata*", "reg_ack"]
modes     = ["shift"]
output_ns = [0.0, 0.641]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rx_rst_n_*"]
to     = ["g_lane*.u_core.u_lane_reset_sync.sync_stage0*"]
modes  = ["func"]
reason = "lane reset from the PHY side, taken into the core clock on both edges"

[[crossing]]
scheme = "reset"
from   = ["rx_rst_n_*", "core_rst_n"]
modes  = ["func"]
reason = "asynchronous assertion, release through a reset synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["g_lane*.u_rx.wr_gray*", "g_lane*.u_core.rd_gray*"]
stages = 3
reason = "elastic-buffer Gray pointers"

[[crossing]]
scheme = "synchroniser"
from   = ["lane_dead_*", "g_lane*.u_rx.u_align.*"]
reason = "quasi-static dead mark, lock state and bit offset"

[[crossing]]
scheme = "qualified"
from   = ["g_lane*.u_rx.u_store.g_entry*.entry_q*"]
reason = "elastic-buffer entries, read only after the write pointer that shows them is synchronized"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_out"]
stage  = "layout"
reason = "the scan chain is stitched after global placement and drives scan_out"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where the scan chain changes clock domain"
