# ==============================================================================
# fecrx_eco1.toml : sign-off of the top's functional ECO on release 1.4
# ==============================================================================

include = ["signoff/fecrx.limits.toml", "signoff/fecrx.power.toml"]
design  = "build/eco1/design.json"
patience = 3

[vars]
src = "build/eco1/src"

[files]
synth = "build/eco1/synth.v"
def   = "build/eco1/final.def"
gds   = "build/eco1/final.gds"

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
# and poisoned flits ahead of the first clean one after link-up.
[[extra_bench]]
top      = "fecrx_tb"
files    = ["$src/rtl/models/fakeregfile_32x46.v", "$src/model/fecrx_model_pkg.sv", "$src/tb/fecrx_tb_pkg.sv",
            "$src/tb/fecrx_tb_cfg.sv", "$src/tb/fecrx_tb_if.sv", "$src/tb/fecrx_tb_lane.sv",
            "$src/tb/fecrx_tb_noc.sv", "$src/tb/fecrx_tb_test.sv", "$src/tb/fecrx_tb.sv"]
plusargs = ["+test=late_lanes +seed=13", "+test=core_pause +seed=14", "+test=first_poisoned +seed=15"]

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

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

[frozen]
start  = "build/top/final.def"
keep   = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
    "_064722_",
    "_064724_",
    "_064725_",
    "_064728_",
    "_064729_",
    "_064732_",
    "_064734_",
    "_064735_",
    "_064736_",
    "_064738_",
    "_064741_",
    "_064747_",
    "_064748_",
    "_064749_",
    "_064751_",
    "_064753_",
    "_064754_",
    "_064755_",
    "_064757_",
    "_064759_",
    "_064760_",
    "_064761_",
    "_064762_",
    "_064765_",
    "_064767_",
    "_064769_",
    "_064770_",
    "_067000_",
    "_067001_",
    "load_slew58842",
    "load_slew58844",
    "load_slew58845",
    "load_slew58846",
]
reason = "the gates of the old next-state cones of u_flit.sequence_started and u_flit.sequence_expected, replaced by the ECO's copy of the patched synthesis and removed once they drove nothing"

# ------------------------------------------------------------------------------
# Targets of the ECO
# ------------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 100

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 1000

# Release 1.4's top held: sign-off slack, cell area and power within 0.5%
# of 10,139.0 um2 and 382.9 mW
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.015

[[goal]]
figure = "setup_slack_func_TT_ns"
min    = 0.015

[[goal]]
figure = "setup_slack_func_FF_ns"
min    = 0.015

[[goal]]
figure = "setup_slack_shift_SS_ns"
min    = 0.015

[[goal]]
figure = "setup_slack_shift_TT_ns"
min    = 0.015

[[goal]]
figure = "setup_slack_shift_FF_ns"
min    = 0.015

[[goal]]
figure = "hold_slack_func_SS_ns"
min    = 0.0028

[[goal]]
figure = "hold_slack_func_TT_ns"
min    = 0.0028

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.0028

[[goal]]
figure = "hold_slack_shift_SS_ns"
min    = 0.0028

[[goal]]
figure = "hold_slack_shift_TT_ns"
min    = 0.0028

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.0028

[[goal]]
figure = "cell_area_um2"
min    = 10088.3
max    = 10189.7

[[goal]]
figure = "power_mw"
min    = 381.0
max    = 384.8
