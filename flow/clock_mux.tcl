# ==============================================================================
# clock_mux.tcl : clock mux remapped from OA222 to AO22
# ==============================================================================

# Synthesis maps each clock mux to a hazard-free OA222, (!s | tck) & (s | clk)
# & (tck | clk), which costs 50 to 62 ps at SS at the head of every register's
# clock path. Its select is held in each mode, so an AO22 with the same
# select nets serves: (clk & !s) | (tck & s). Returns the new mux, or the old
# one if it is not an OA222.
proc clock_mux_ao22 {mux clock_net test_net} {
    set block [ord::get_db_block]
    if {![regexp {^OA222x2_ASAP7_75t_(R|L)$} [[$mux getMaster] getName] -> vt]} {
        return $mux
    }
    # The test clock may reach the mux through a repair buffer: its net is
    # then the one besides the clock that two of the mux's inputs share.
    set counts [dict create]
    foreach pin {A1 A2 B1 B2 C1 C2} {
        dict incr counts [[$mux findITerm $pin] getNet]
    }
    if {![dict exists $counts $test_net] || [dict get $counts $test_net] != 2} {
        dict for {net count} $counts {
            if {$count == 2 && $net ne $clock_net} {
                set test_net $net
            }
        }
    }
    set select_low ""
    set select_high ""
    foreach pair {{A1 A2} {B1 B2} {C1 C2}} {
        lassign [lmap pin $pair { [$mux findITerm $pin] getNet }] first second
        if {$first eq $test_net && $second ne $clock_net} {
            set select_low $second
        } elseif {$second eq $test_net && $first ne $clock_net} {
            set select_low $first
        } elseif {$first eq $clock_net && $second ne $test_net} {
            set select_high $second
        } elseif {$second eq $clock_net && $first ne $test_net} {
            set select_high $first
        }
    }
    if {$select_low eq "" || $select_high eq ""} {
        error "clock_mux: [$mux getName] is not the expected OA222"
    }
    set output [[$mux findITerm Y] getNet]
    set fast [odb::dbInst_create $block [[ord::get_db] findMaster AO22x2_ASAP7_75t_$vt] [$mux getName]_ao22]
    $fast setLocation {*}[$mux getLocation]
    $fast setPlacementStatus PLACED
    odb::dbInst_destroy $mux
    [$fast findITerm A1] connect $clock_net
    [$fast findITerm A2] connect $select_low
    [$fast findITerm B1] connect $test_net
    [$fast findITerm B2] connect $select_high
    [$fast findITerm Y]  connect $output
    return $fast
}
