# ==============================================================================
# clock_tree.tcl : lane and core clock trees, then timing repair
# ==============================================================================

source flow/open_corners.tcl
source flow/clock_balance.tcl
source flow/clock_mux.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# The parent then sees one buffer behind every data port. Clock pins and
# pins under case analysis are left out.
buffer_ports

# ------------------------------------------------------------------------------
# Clock muxes at their pins
# ------------------------------------------------------------------------------

# Placement leaves each clock mux between its clock pin and the scan pins in
# the north, and the tree builder then buffers the way to it. A mux beside
# its pin starts the tree there.
set core [$block getCoreArea]
foreach port [concat $clock_lane_ports core_clk] {
    set bterm [$block findBTerm $port]
    set muxes [lsort -unique [lmap iterm [[$bterm getNet] getITerms] { [$iterm getInst] getName }]]
    if {[llength $muxes] != 1} {
        error "clock_tree: $port drives {$muxes}, not one clock mux"
    }
    set mux [$block findInst [lindex $muxes 0]]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[$pin_box yMin] < [$core yMin]} {
        set y [$core yMin]
    } else {
        set y [expr {[$core yMax] - [[$mux getMaster] getHeight]}]
    }
    $mux setLocation $x $y
    $mux setPlacementStatus PLACED
    if {$port in $clock_fast_mux_ports} {
        set mux [clock_mux_ao22 $mux [$bterm getNet] [[$block findBTerm tck] getNet]]
        puts "clock_tree: $port mux mapped to [[$mux getMaster] getName]"
    }
}

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# Synthesis keeps each elastic-buffer entry's gate at the smallest drive,
# which the tree builder follows with a buffer for its 20 registers. A
# stronger gate drives them alone, so the gated branches and every branch
# balanced against them lose a level.
set db [ord::get_db]
foreach inst [$block getInsts] {
    if {[regexp {^ICGx1_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> vt]} {
        $inst swapMaster [$db findMaster ICGx${clock_gate_drive}_ASAP7_75t_$vt]
    }
}
detailed_placement

# ------------------------------------------------------------------------------
# Scan enable and mode nets
# ------------------------------------------------------------------------------

# Both modes hold scan_en and scan_mode by case analysis, so the timer gives
# their nets no slew and the design repair passes them by. Sign-off judges
# those slews, and found 517 scan enable pins of layout Q1 up to 26% over the
# limit behind one BUFx8 of the placement's repair, so the enable gets a
# planned tree and both nets are repaired with the case analysis lifted. The
# clock pins' nets are held out of it.
source flow/fanout_tree.tcl
fanout_tree_build scan_en $fanout_tree_leaf_buffer $fanout_tree_branch_buffer \
    $fanout_tree_leaf $fanout_tree_branch scan_enable
detailed_placement

set clock_port_nets [get_nets -of_objects [get_ports {core_clk tck rxclk_*}]]
set_dont_touch $clock_port_nets
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $repair_case_slew_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]
unset_dont_touch $clock_port_nets
detailed_placement

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# Each clock mux output gets its own tree. The lane registers sit in their own
# slice and the core registers in the north band, so the clustering keeps
# every tree local without fences. The mux is not cloned: on layout Q4 the
# builder split the core clock's mux into five, each on the pin, which then
# drove logic with no buffer between.
estimate_parasitics -placement

clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance \
    -apply_ndr none \
    -no_gate_clones

# ------------------------------------------------------------------------------
# Pin to mux
# ------------------------------------------------------------------------------

# The mux takes its clock on two inputs, which the tree builder buffers as a
# tree of their own. The mux stands beside its pin, so only the buffer at the
# pin is kept and the rest are taken out. A remapped mux takes the clock on
# one input, and its pin buffer goes too: the top's branch drives the mux.
set pin_buffers {}
foreach port [concat $clock_lane_ports core_clk] {
    set nets {}
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            if {$port in $clock_fast_mux_ports} {
                lappend pin_buffers [$inst getName]
            }
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend pin_buffers [$inst getName]
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
}
puts "clock_tree: [llength $pin_buffers] buffers between the pin buffers and the muxes"
if {[llength $pin_buffers]} {
    remove_buffers {*}[lmap name $pin_buffers { get_cells $name }]
}

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Scan order by leaf
# ------------------------------------------------------------------------------

source flow/scan_order.tcl
scan_reorder $scan_order_step
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_timing -setup -setup_margin $repair_setup_margin
repair_hold -hold_margin $repair_hold_margin

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $env(FLOW_OUT).odb
