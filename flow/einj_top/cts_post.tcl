# ============================================================================
# cts_post.tcl : top level, SRAM clocks and timing repair on the built tree
# ============================================================================

# Leaf nets of the register tree. A leaf counts only if buffers alone lead
# back to the root, so that no sink lands behind a clock gate.
proc ungated_leaf {net root} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq $root} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getInst] getMaster]
        if {![string match BUF* [$master getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

proc leaf_nets {root} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} {
            continue
        }
        if {[ungated_leaf $net $root]} {
            lassign [$driver getAvgXY] found x y
            lappend leaves [list $net $x $y]
        }
    }
    return $leaves
}

# The tree builder gives the registers a tree of their own, below a net
# named after the clock, and the macros (lanes and clock gates) another.
proc register_root {clock} {
    set block [ord::get_db_block]
    set root [$block findNet ${clock}_regs]
    if {$root eq "NULL"} {
        set root [$block findNet $clock]
    }
    return $root
}

proc nearest_leaf {leaves iterm} {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e12
    foreach leaf $leaves {
        lassign $leaf net x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

proc move_to_leaf {leaves iterm} {
    lassign [nearest_leaf $leaves $iterm] net distance
    if {$net eq ""} {
        utl::error FLW 962 "No leaf clock net found for [[$iterm getInst] getName]."
    }
    $iterm disconnect
    $iterm connect $net
    return [format "%s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
                [[$iterm getMTerm] getName] [$net getName] [ord::dbu_to_microns $distance]]
}

set block [ord::get_db_block]

# SRAM clock pins onto the nearest leaf buffer of their clock
foreach entry $::sram_clock_pins {
    lassign $entry iterm root_name
    set leaves [leaf_nets [register_root $root_name]]
    puts [move_to_leaf $leaves $iterm]
}

# The tree builder leaves a few flops on the branch nets between its levels.
# Such a branch can run 100 um along the east column, where the flops saw
# 167 ps of clock slew and arrived 66 ps after the other port registers.
# They join the nearest leaf as well.
foreach clock {core_clk pclk} {
    set root [register_root $clock]
    set leaves [leaf_nets $root]
    if {![llength $leaves]} {
        continue
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]] ||
            [string match clkbuf_leaf_* [[$driver getInst] getName]] || ![ungated_leaf $net $root]} {
            continue
        }
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" &&
                [$master getType] eq "CORE" && ![string match BUF* [$master getName]]} {
                puts [move_to_leaf $leaves $iterm]
            }
        }
    }
}

# Port budgets again, now against the tree's mean arrival
set ::clock_tree_built 1
sta::clear_sta
read_sdc $::env(TOP_SDC)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# The lanes' encoder inputs need about 120 ps of hold delay at FF, since
# their registers sit behind the partition's own tree (its view's hold arc)
# while the budget counts from the lane clock pin. The platform's delay
# cells, barred with every *xp* cell, do that in a few cells an input.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper -max_buffer_percent 30

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
