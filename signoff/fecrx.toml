# ==============================================================================
# fecrx.toml : top-level sign-off configuration
# ==============================================================================

include = ["signoff/fecrx.limits.toml", "signoff/fecrx.power.toml"]
design  = "design.json"
patience = 3

# The layout is the final one; a grid is judged on the placed one by
# -D stage=placed.
[vars]
stage = "final"

[files]
synth = "build/top/synth.v"
def   = "build/top/$stage.def"
gds   = "build/top/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fecrx.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fecrx.shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.v"]

[[macro]]
name = "fecrx_lanes"
lef  = "build/lanes/views/fecrx_lanes.lef"
gds  = "build/lanes/final.gds"
lib  = { slow = "build/lanes/views/fecrx_lanes_SS.lib", typical = "build/lanes/views/fecrx_lanes_TT.lib", fast = "build/lanes/views/fecrx_lanes_FF.lib" }

# ------------------------------------------------------------------------------
# More runs of the bench
# ------------------------------------------------------------------------------

# Past the twelve runs that a bench may hold: lanes that lock after the
# others at link-up, elastic buffers that overflow while markers are missed,
# link-ups led by poisoned flits, link-ups with one lane leading the others
# by the whole skew, clears of a lane that lies behind the reader, lanes
# kept dead behind the reader or relocked ahead of it before their clear,
# lanes that relock and rejoin together, a lane left dead at link-up at
# either end of the skew, 32 lanes cleared with one behind the reader,
# relocks after a reader pause and after a stopped lane clock, symbol faults
# on every lane, relocks on both sides of the reader, a relock just after
# the pointer load, a relock judged while the clock of its reference
# lane stops, a latest lane whose clock stops at the pointer load, and an
# early dead lane that relocks while no lane can serve as reference.
[[extra_bench]]
top      = "fecrx_tb"
files    = ["rtl/models/fakeregfile_32x46.v", "model/fecrx_model_pkg.sv", "tb/fecrx_tb_pkg.sv",
            "tb/fecrx_tb_cfg.sv", "tb/fecrx_tb_if.sv", "tb/fecrx_tb_lane.sv", "tb/fecrx_tb_noc.sv",
            "tb/fecrx_tb_test.sv", "tb/fecrx_tb.sv"]
plusargs = ["+test=late_lanes +seed=13", "+test=core_pause +seed=14", "+test=first_poisoned +seed=15",
            "+test=lead_lane +seed=16", "+test=late_clear +seed=17", "+test=lane_sides +seed=18",
            "+test=relock_rejoin +seed=19", "+test=dead_late_end +seed=20", "+test=dead_early_end +seed=21",
            "+test=behind_clear +seed=22", "+test=relock_after_pause +seed=23", "+test=relock_after_stop +seed=24",
            "+test=symbol_faults +seed=25", "+test=relock_sides +seed=27", "+test=relock_at_load +seed=28",
            "+test=reference_stop +seed=29", "+test=stop_at_load +seed=30", "+test=dead_lane_pops +seed=31"]

# ------------------------------------------------------------------------------
# Port drivers and loads, scan port budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name     = ["scan_in", "rx_data_*", "credit_*", "cfg_in_valid", "cfg_in_data*", "cfg_out_ready"]
modes    = ["shift"]
input_ns = [0.0, 0.400]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 4

[[timing.port]]
name      = ["scan_out", "beat_*", "cfg_in_ready", "cfg_out_valid", "cfg_out_data*"]
modes     = ["shift"]
output_ns = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

# The scan ports idle in functional mode on the configuration budget.
[[timing.port]]
name     = ["scan_in"]
modes    = ["func"]
input_ns = [0.0, 0.400]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 4

[[timing.port]]
name      = ["scan_out"]
modes     = ["func"]
output_ns = [0.0, 0.400]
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
to     = ["u_lane_map.u_lane_reset_sync.sync_stage0*"]
modes  = ["func"]
reason = "lane reset taken into the core clock as a level, so that the lane map marks the lane dead"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "rx_rst_n_*"]
to     = ["u_lanes_*.core_rst_n", "u_lanes_*.rx_rst_n_*"]
modes  = ["func"]
reason = "each reset is released inside the partition through its own reset synchronizers, which the partition's sign-off checks"

[[crossing]]
scheme = "other"
from   = ["u_lane_map.dead"]
to     = ["u_lanes_*.lane_dead_*"]
modes  = ["func"]
reason = "the dead mark enters the partition's own two-flop synchronizer on the lane clock, which the partition's sign-off checks"

[[crossing]]
scheme = "static"
from   = ["u_lanes_*.scan_out"]
to     = ["u_lanes_*.scan_in"]
modes  = ["func"]
reason = "scan chain between partitions, which stands still while scan_en is held at 0 and shifts only on tck"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "asynchronous assertion, release through a reset synchronizer in each domain"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_out"]
stage  = "layout"
reason = "the scan chain is stitched after global placement and drives scan_out"

# The top's own chain stays on the core clock, so its lockup latches are all
# inside the partitions, which list them.
