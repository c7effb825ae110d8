# ==============================================================================
# tools.mk : commands of the synthesis, layout and equivalence tools
# ==============================================================================

THREADS ?= 8

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_TOOL    = gatesyn
SYNTH_SCRIPT  = tools/synth.tcl
SYNTH_COMMAND = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# ------------------------------------------------------------------------------
# Place and route
# ------------------------------------------------------------------------------

# The router reads OpenROAD scripts; -exit ends the session after the script.
LAYOUT_TOOL    = laypnr
LAYOUT_COMMAND = $(LAYOUT_TOOL) -exit -no_splash -no_init -threads $(THREADS)

# Router steps that the flow calls through procedures of its own
LAYOUT_HOOKS = tools/hooks.tcl

# Messages that make a layout log fail: an SDC object that matches nothing.
LAYOUT_LOG_CHECK = tools/check_layout_log.sh

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

EQUIV_TOOL     = eqcheck
EQUIV_TEMPLATE = tools/equiv_job.yaml.in
EQUIV_WALL_S   = 1200

# Reference of the RTL without the scan output, which the netlist drives from
# the stitched chain.
define equiv_reference
	$(SYNTH_TOOL) ref --top $(1) --threads $(THREADS) $(addprefix --lib ,$(4)) --remove-port scan_out -o $(2) $(3)
endef

# The checker refuses paths through links, so it runs in the real folder.
define equiv_run
	(cd "`realpath $(1)`" && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1)
endef
