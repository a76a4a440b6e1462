# ============================================================================
# cts_post.tcl : top level, SRAM clocks and timing repair on the built tree
# ============================================================================

# SRAM clock pins onto the nearest leaf net of their clock. A leaf counts
# only if buffers alone lead back to the root, so that no SRAM lands behind
# a clock gate.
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

set block [ord::get_db_block]
foreach entry $::sram_clock_pins {
    lassign $entry iterm root_name
    set root [$block findNet $root_name]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e12
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || $net eq $root} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
            continue
        }
        set flops 0
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [[$load getMTerm] getSigType] eq "CLOCK"} {
                incr flops
            }
        }
        if {!$flops || ![ungated_leaf $net $root]} {
            continue
        }
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 962 "No leaf clock net found for [[$iterm getInst] getName]."
    }
    $iterm connect $best
    puts "[[$iterm getInst] getName]/clk on [$best getName],\
          [format %.1f [ord::dbu_to_microns $best_distance]] um from its driver"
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
