# ==============================================================================
# fanout_tree.tcl : planned buffer tree of a high-fanout net
# ==============================================================================

# The scan enable reaches every scan flop and clock gate. Placement's and
# the design repair's buffering of it went by slew alone, with small buffers
# a few loads apart (1,012 buffers at the top on release 1.2). The planned
# tree splits the loads by location into clusters of at most fanout_tree_leaf
# pins, drives each from a buffer at its centre, and joins those buffers the
# same way, fanout_tree_branch at a time, up to the net's driver.

# ------------------------------------------------------------------------------
# Buffers on the net
# ------------------------------------------------------------------------------

# Buffers below the driver, down to the loads that are not buffers
proc fanout_tree_buffers {net} {
    set names {}
    set nets [list $net]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
                lappend names [$inst getName]
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $names
}

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------

proc fanout_tree_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Items are {point payload}. Halved at the median of the wider side until each
# part holds at most size items.
proc fanout_tree_split {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 0 0 }]
    set ys [lmap item $items { lindex $item 0 1 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index [list 0 $axis] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [fanout_tree_split [lrange $sorted 0 [expr {$half - 1}]] $size] \
                   [fanout_tree_split [lrange $sorted $half end] $size]]
}

proc fanout_tree_centre {items} {
    set sum_x 0
    set sum_y 0
    foreach item $items {
        incr sum_x [lindex $item 0 0]
        incr sum_y [lindex $item 0 1]
    }
    return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

proc fanout_tree_build {port leaf_master branch_master leaf_size branch_size prefix} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set root  [[$block findBTerm $port] getNet]

    set old [fanout_tree_buffers $root]
    if {[llength $old]} {
        remove_buffers {*}[lmap name $old { get_cells $name }]
    }
    set root [[$block findBTerm $port] getNet]

    set items {}
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal]} {
            lappend items [list [fanout_tree_point $iterm] $iterm]
        }
    }
    set loads [llength $items]

    set index 0
    set created 0
    set master [$db findMaster $leaf_master]
    set size $leaf_size
    while {[llength $items] > 1} {
        set parents {}
        foreach group [fanout_tree_split $items $size] {
            set name ${prefix}_[incr index]
            set inst [odb::dbInst_create $block $master $name]
            set net  [odb::dbNet_create $block ${name}_out]
            lassign [fanout_tree_centre $group] x y
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            foreach item $group {
                set iterm [lindex $item 1]
                $iterm disconnect
                $iterm connect $net
            }
            [$inst findITerm Y] connect $net
            set input [$inst findITerm A]
            $input connect $root
            lappend parents [list [list $x $y] $input]
            incr created
        }
        set items $parents
        set master [$db findMaster $branch_master]
        set size $branch_size
    }
    puts "fanout_tree: $port drives $loads loads over $created buffers, [llength $old] buffers removed"
}
