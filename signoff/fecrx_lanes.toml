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
# Partition bench
# ------------------------------------------------------------------------------

# The partition alone at its own pins: counters run to saturation, elastic
# buffers overflow at each entry, a live lane is reset in traffic at each
# sixteenth of the core cycle, and single fault events are placed at each
# edge of the live hold, none of which the top's bench reaches in its time.
[[extra_bench]]
top      = "fecrx_lanes_tb"
files    = ["model/fecrx_model_pkg.sv", "tb/fecrx_lanes_tb.sv"]
plusargs = ["+test=saturation +seed=1", "+test=overflow +seed=2", "+test=lane_reset_traffic +seed=3",
            "+test=fault_hold +seed=4"]

# ------------------------------------------------------------------------------
# Port budgets, drivers and loads
# ------------------------------------------------------------------------------

[[timing.port]]
name     = ["rx_data_*"]
modes    = ["func"]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 4

[[timing.port]]
name     = ["col_ready_*", "lane_symerr_*", "reg_valid", "reg_write", "reg_addr*", "reg_wdata*", "scan_in"]
modes    = ["func"]
input_ns = [0.020, 0.350]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 4

[[timing.port]]
name     = ["lane_dead_*"]
modes    = ["func"]
input_ns = [0.020, 0.150]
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
from   = ["g_lane*.u_rx.wr_gray*"]
stages = 3
reason = "elastic-buffer Gray write pointer, one stage more than the core-side lane reset"

[[crossing]]
scheme = "synchroniser"
from   = ["g_lane*.u_core.rd_gray*"]
stages = 2
reason = "elastic-buffer Gray read pointer back into the lane clock"

[[crossing]]
scheme = "reset"
from   = ["g_lane*.u_rx_reset_sync.sync_stage1"]
modes  = ["func"]
reason = "the lane reset clears the lock state at once; the core clock sees that state only through its lock synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["lane_dead_*", "g_lane*.u_rx.u_align.*"]
to     = ["g_lane*.u_rx.u_dead_sync.sync_stage0*", "g_lane*.u_core.u_lock_sync.sync_stage0*"]
reason = "quasi-static dead mark into the lane clock, lock state and bit offset into the core clock"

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
what   = "unread_input"
names  = ["reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]",
          "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]",
          "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]",
          "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register bus is 32 bits wide and the partition's writable registers take bits 7:0; a counter clears on any write"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where the scan chain changes clock domain"
