# ----------------------------------------------------------------------------
# tree_balance.tcl
# Two corrections of the clk tree after the tree builder
# ----------------------------------------------------------------------------
#
# On the tree of run 14 (estimate of the tree stage, SS), the 14 latest of
# 105 register groups (one group behind each clock gate, and the free
# registers) were all behind a clock gate that the tree builder had put
# behind a delay buffer of its own, 28 to 30 ps, and they came 16 to 29 ps
# after the mean. The earliest register, 34 ps before the mean, hung on a
# branch buffer that also drove nine leaf buffers, one level short of its
# neighbours. Needs chains.tcl.

# Delay buffers of the tree builder whose loads are clock gates only. Each
# is taken out, its loads joined to its input net.
proc remove_gate_delay_buffers {} {
    set block [ord::get_db_block]
    set removed {}
    foreach inst [$block getInsts] {
        if {![string match "*delaybuf_*" [$inst getName]] || ![is_buffer $inst]} continue
        set out [output_net $inst]
        set in  [input_net $inst]
        if {$out eq "NULL" || $in eq "NULL" || [llength [$out getBTerms]]} continue
        set loads {}
        set gates_only 1
        foreach iterm [$out getITerms] {
            if {![$iterm isInputSignal]} continue
            if {![string match "ICG*" [[[$iterm getInst] getMaster] getName]]} { set gates_only 0 }
            lappend loads $iterm
        }
        if {!$gates_only || ![llength $loads]} continue
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $in
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
    }
    return $removed
}

# Register clock pins on a net that also drives leaf buffers go to the
# nearest of those leaves, so that every register sits at the leaf level.
proc attach_branch_registers {} {
    set block [ord::get_db_block]
    set moved 0
    foreach inst [$block getInsts] {
        if {![is_buffer $inst]} continue
        set net [output_net $inst]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set registers {}
        set leaves {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[is_buffer $load]} {
                set leaf_net [output_net $load]
                if {$leaf_net eq "NULL"} continue
                foreach sink [$leaf_net getITerms] {
                    if {[$sink isInputSignal] && [is_scan_flop [$sink getInst]]} { lappend leaves $load; break }
                }
            } elseif {[is_scan_flop $load]} {
                lappend registers $iterm
            }
        }
        if {![llength $registers] || ![llength $leaves]} continue
        foreach iterm $registers {
            lassign [[$iterm getInst] getLocation] x y
            set best ""
            foreach leaf $leaves {
                lassign [$leaf getLocation] leaf_x leaf_y
                set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $leaf
                    set best_distance $distance
                }
            }
            $iterm disconnect
            $iterm connect [output_net $best]
            incr moved
        }
    }
    return $moved
}
