# ============================================================================
# clock_sinks.tcl : top level, clock sinks onto the leaves of the register tree
# ============================================================================
# Sourced by cts_post.tcl after the tree is built and by eco.tcl on the
# routed database.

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

# Flop clock pins on a net of the ungated register tree that no leaf buffer
# drives. The tree builder leaves a few on its branch nets (pattern
# clkbuf_*), and the repair after the tree can put a max_length buffer on a
# branch with flops below it (pattern *). The net's own signal type is not
# asked, as a net that such a buffer adds is not marked as a clock; the walk
# back to the root through buffers decides. A pin within reach um of a leaf
# buffer joins that leaf. The record merge's flops in the channels between
# the strips had their nearest leaf 73 to 93 um away, and a leaf net that
# long read 104 ps of clock pin slew at TT after global routing, so pins
# further out get a leaf buffer of their own for each group within reach.
# Returns the moved pins with their old nets.
proc hang_stray_sinks {clock pattern {reach 15.0}} {
    set block [ord::get_db_block]
    set root [register_root $clock]
    set leaves [leaf_nets $root]
    if {![llength $leaves]} {
        return {}
    }
    set limit [ord::microns_to_dbu $reach]
    set moved {}
    set far {}
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match $pattern [[$driver getInst] getName]] ||
            [string match clkbuf_leaf_* [[$driver getInst] getName]] ||
            [string match clkbuf_stray_* [[$driver getInst] getName]] ||
            ![string match BUF* [[[$driver getInst] getMaster] getName]] || ![ungated_leaf $net $root]} {
            continue
        }
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" &&
                [$master getType] eq "CORE" && ![string match BUF* [$master getName]]} {
                lappend moved [list $iterm $net]
                if {[lindex [nearest_leaf $leaves $iterm] 1] <= $limit} {
                    puts [move_to_leaf $leaves $iterm]
                } else {
                    lappend far $iterm
                }
            }
        }
    }

    own_leaf_buffers [lmap iterm $far {list $iterm [$iterm getNet]}] $limit
    return $moved
}

# Pins in groups of one source net, each within limit (dbu) of its first
# pin, each group on a BUFx12 of its own that the source net drives. The
# buffer is made in the database, since insert_buffer stops on the
# parasitics that the tree step has estimated (EST-0104). Entries are
# {iterm source_net}.
proc own_leaf_buffers {entries limit} {
    set block [ord::get_db_block]
    set groups {}
    foreach entry $entries {
        lassign $entry iterm net
        lassign [$iterm getAvgXY] found x y
        set joined 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lindex $groups $index] group_net group_x group_y pins
            if {$group_net eq $net && abs($x - $group_x) + abs($y - $group_y) <= $limit} {
                lappend pins $iterm
                lset groups $index [list $group_net $group_x $group_y $pins]
                set joined 1
                break
            }
        }
        if {!$joined} {
            lappend groups [list $net $x $y [list $iterm]]
        }
    }

    set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
    set index 0
    foreach group $groups {
        lassign $group net seed_x seed_y pins
        while {[$block findInst clkbuf_stray_$index] ne "NULL" || [$block findNet clknet_stray_$index] ne "NULL"} {
            incr index
        }
        set buffer [odb::dbInst_create $block $master clkbuf_stray_$index]
        set leaf_net [odb::dbNet_create $block clknet_stray_$index]
        $leaf_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $leaf_net
        set xs {}
        set ys {}
        foreach iterm $pins {
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
            $iterm disconnect
            $iterm connect $leaf_net
        }
        $buffer setLocation [expr {[median $xs] - [$master getWidth] / 2}] [expr {[median $ys] - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        puts [format "%d pins of %s on a leaf buffer of their own, %s" [llength $pins] [$net getName] [$leaf_net getName]]
    }
    if {[llength $groups]} {
        global_connect
    }
}

# Flop clock pins further than reach um from the buffer of their leaf net.
# A small tree (pclk) has no sink clusters, and its last level can keep a
# flop 50 um from its buffer: two APB synchronizer flops by the south pins
# read over 60 ps of clock pin slew at TT at global routing. Such pins get a
# leaf buffer of their own beside the leaf's, on the same parent net, so
# that their depth in the tree stays the same. Returns the number of pins.
proc split_far_sinks {clock {reach 25.0}} {
    set block [ord::get_db_block]
    set root [register_root $clock]
    set limit [ord::microns_to_dbu $reach]
    set far {}
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        set pins {}
        set leaf 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set leaf 0
                break
            }
            lassign [$iterm getAvgXY] found x y
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" && abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
                lappend pins $iterm
            }
        }
        if {!$leaf || ![llength $pins] || ![ungated_leaf $net $root]} {
            continue
        }
        set parent [[[$driver getInst] findITerm A] getNet]
        foreach iterm $pins {
            lappend far [list $iterm $parent]
        }
    }
    own_leaf_buffers $far [ord::microns_to_dbu 15.0]
    return [llength $far]
}

# Leaf buffers (every sink something other than a buffer) further than
# limit um from the median of their sinks go to that median. Returns the
# number moved and the largest distance before.
proc median {values} {
    set values [lsort -integer $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

proc center_leaf_buffers {pattern limit} {
    set block [ord::get_db_block]
    set moved 0
    set worst 0.0
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {![string match $pattern [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set xs {}
        set ys {}
        set leaf 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set leaf 0
                break
            }
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        if {!$leaf || ![llength $xs]} {
            continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        set x [median $xs]
        set y [median $ys]
        set distance [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
        if {$distance <= $limit} {
            continue
        }
        set worst [expr {max($worst, $distance)}]
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        incr moved
    }
    return [format "%d, furthest %.1f um" $moved $worst]
}
