# ============================================================================
# clock_balance.tcl : top level, core_clk latency on the global route
# ============================================================================
# Sourced by global_route_pre.tcl before the flow's own global route.
#
# The tree builder balances core_clk on its own wire estimate, which does not
# see how the clock nets run over the SRAMs and the lane strips. On the
# routed scratch build of commit 9a3db4e flat timing of the hierarchy read
# 117.9 ps of core_clk skew at SS (limit 100 ps): the earliest sinks were
# lane 0's (407.2 ps, its pin on a leaf net shared with lanes 2 and 3 and
# 40 um away), the latest were log builder flops behind two clock gates
# between the log SRAMs (525.0 ps), which the tree builder had put behind
# one more delay buffer. This step routes the design globally, times
# core_clk on that route, and then
#   - takes out a delay buffer of the tree builder whose every register
#     below lies in the latest 2% of the top's registers,
#   - moves a clock gate with registers in that 2% to a nearer leaf buffer
#     and drives its registers from its gated tree's root buffer, and
#   - puts delay buffers in front of each lane's core_clk pin until the
#     lane's earliest register is no earlier than the top's registers.
# The flow's global route then routes the changed tree again.

set cb_block  [ord::get_db_block]
set cb_clock  core_clk
# The tree's own buffer cell, from its root buffer (the stage's environment
# no longer holds the tree step's settings)
set cb_root [$cb_block findInst clkbuf_0_$cb_clock]
if {$cb_root eq "NULL"} {
    utl::error FLW 972 "No root buffer clkbuf_0_$cb_clock of the $cb_clock tree."
}
set cb_master [$cb_root getMaster]

# The late cell derate of the top's SDC, which flat timing applies to the
# lane's own tree as well
set cb_late_derate 1.05

# Shortest and longest clock tree path of each block master's clock pins,
# from the view that the top reads (timing_type min/max_clock_tree_path)
proc cb_tree_paths {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set cell ""
    regexp {cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text -> cell
    set paths {}
    foreach {all pin body} [regexp -all -inline {pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{((?:[^{}]|\{(?:[^{}]|\{[^{}]*\})*\})*)\}} $text] {
        set min ""
        set max ""
        regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $body -> min
        regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $body -> max
        if {$min ne "" && $max ne ""} {
            dict set paths $cell/$pin [list $min $max]
        }
    }
    return $paths
}

# Late arrival of the clock's rising edge, in the period's first cycle
proc cb_arrival {pin period} {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        return ""
    }
    return [expr {$arrival - floor($arrival / $period) * $period}]
}

proc cb_percentile {sorted fraction} {
    set index [expr {int(floor($fraction * ([llength $sorted] - 1)))}]
    return [lindex $sorted $index]
}

# Top register arrivals (pin name -> arrival) and block pins with their
# earliest and latest register: {pin arrival first last}
proc cb_measure {} {
    global cb_clock cb_paths cb_late_derate cb_tops cb_blocks
    set period [get_property [get_clocks $cb_clock] period]
    set cb_tops [dict create]
    set cb_blocks {}
    foreach pin [all_registers -clock $cb_clock -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set master [[$inst getMaster] getName]
        set arrival [cb_arrival $pin $period]
        if {$arrival eq ""} {
            continue
        }
        # Database names, as the tree's nets give them
        set name [$inst getName]/[get_property $pin lib_pin_name]
        if {[[$inst getMaster] isBlock]} {
            if {$cb_clock ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
                continue
            }
            set key $master/[get_property $pin lib_pin_name]
            if {[dict exists $cb_paths $key]} {
                lassign [dict get $cb_paths $key] min max
                lappend cb_blocks [list $name $arrival \
                    [expr {$arrival + $min * $cb_late_derate}] [expr {$arrival + $max * $cb_late_derate}]]
            }
            continue
        }
        dict set cb_tops $name $arrival
    }
    set sorted [lsort -real [dict values $cb_tops]]
    set low  [lindex $sorted 0]
    set high [lindex $sorted end]
    foreach entry $cb_blocks {
        lassign $entry pin arrival first last
        set low  [expr {min($low, $first)}]
        set high [expr {max($high, $last)}]
    }
    return [list $low $high [cb_percentile $sorted 0.01] [cb_percentile $sorted 0.98]]
}

proc cb_report {stage} {
    global cb_blocks
    lassign [cb_measure] low high early late
    puts [format "Clock balance %s: core_clk %.1f to %.1f ps, skew %.1f ps; top registers 1%% %.1f ps, 98%% %.1f ps" \
              $stage $low $high [expr {$high - $low}] $early $late]
    foreach entry $cb_blocks {
        lassign $entry pin arrival first last
        puts [format "Clock balance %s: %s %.1f ps, registers %.1f to %.1f ps" $stage $pin $arrival $first $last]
    }
    return [list $early $late]
}

# Registers and block pins that a clock net reaches, through buffers and
# clock gates
proc cb_sinks_below {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [$master isBlock]} {
                lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    return $sinks
}

# Parasitics after the tree's edits. The estimator keeps the removed
# buffers' nets as invalid until a placement estimate; without one the
# flow's repair after global routing stops on EST-0104 (inconsistent
# parasitics state), as a test on the lane's tree database showed.
proc cb_estimate {} {
    estimate_parasitics -placement
    estimate_parasitics -global_routing
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set cb_paths [cb_tree_paths $::env(CLOCK_BALANCE_LIB)]
if {![dict size $cb_paths]} {
    utl::error FLW 970 "No clock tree paths in $::env(CLOCK_BALANCE_LIB)."
}

pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
lassign [cb_report before] cb_early cb_late

global_route -start_incremental

# ----------------------------------------------------------------------------
# Delay buffers above the latest registers
# ----------------------------------------------------------------------------
set cb_removed 0
foreach inst [$cb_block getInsts] {
    if {![string match delaybuf_*_${cb_clock} [$inst getName]]} {
        continue
    }
    set in  [[$inst findITerm A] getNet]
    set out [[$inst findITerm Y] getNet]
    set sinks [cb_sinks_below $out]
    if {![llength $sinks] || [llength $sinks] > 0.01 * [dict size $cb_tops]} {
        continue
    }
    set earliest 1e30
    foreach sink $sinks {
        if {![dict exists $cb_tops $sink]} {
            set earliest -1
            break
        }
        set earliest [expr {min($earliest, [dict get $cb_tops $sink])}]
    }
    if {$earliest <= $cb_late} {
        continue
    }
    foreach iterm [$out getITerms] {
        if {![$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $in
        }
    }
    puts [format "Clock balance: %s taken out, %d registers below from %.1f ps" \
              [$inst getName] [llength $sinks] $earliest]
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    incr cb_removed
}

# ----------------------------------------------------------------------------
# Late clock gates
# ----------------------------------------------------------------------------
# On the routed scratch build of the first attempt the latest core_clk sinks
# (503 to 515.5 ps against 429.2 ps for the top's earliest) were log builder
# flops behind clock gates between the log SRAMs. The tree builder had put
# one gate west of SRAM 0 on a leaf buffer east of it, whose own input net
# already crosses that SRAM, and every gate drives its 20 to 24 flops
# through a root buffer and two leaf buffers (about 50 ps at SS). A gate
# with a register in the top's latest 2% is therefore moved to the nearest
# leaf buffer of the tree that is no later than its own, when that is 20 um
# nearer, and its root buffer then drives its flops directly (a BUFx12 on
# 20 flops, as the tree's leaf buffers drive, reads about 38 ps at SS).
set cb_regated 0
set cb_flattened 0

proc cb_distance {a b} {
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    set dx [expr {([$box_a xMin] + [$box_a xMax] - [$box_b xMin] - [$box_b xMax]) / 2}]
    set dy [expr {([$box_a yMin] + [$box_a yMax] - [$box_b yMin] - [$box_b yMax]) / 2}]
    return [expr {abs($dx) + abs($dy)}]
}

proc cb_pin_arrival {inst pin} {
    set sta_pin [get_pins -quiet [$inst getName]/$pin]
    if {$sta_pin eq ""} {
        return ""
    }
    return [cb_arrival $sta_pin [get_property [get_clocks $::cb_clock] period]]
}

# Leaf buffers of the tree, whose inputs come from the tree's own levels
set cb_leaves {}
foreach inst [$cb_block getInsts] {
    if {[string match clkbuf_leaf_*_${cb_clock} [$inst getName]]} {
        lappend cb_leaves $inst
    }
}

foreach inst [$cb_block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_in [$inst findITerm CLK]
    set gated [[$inst findITerm GCLK] getNet]
    if {[$clock_in getNet] eq "NULL" || $gated eq "NULL"} {
        continue
    }
    set sinks [cb_sinks_below $gated]
    if {![llength $sinks]} {
        continue
    }
    set latest -1
    foreach sink $sinks {
        if {![dict exists $cb_tops $sink]} {
            set latest -1
            break
        }
        set latest [expr {max($latest, [dict get $cb_tops $sink])}]
    }
    if {$latest <= $cb_late} {
        continue
    }

    # Nearest leaf buffer that is no later than the gate's own driver
    set driver [[[$clock_in getNet] getFirstOutput] getInst]
    set own [cb_pin_arrival $driver Y]
    set best ""
    set best_distance [expr {[cb_distance $inst $driver] - 20 * [$cb_block getDbUnitsPerMicron]}]
    foreach leaf $cb_leaves {
        if {$leaf eq $driver} {
            continue
        }
        set arrival [cb_pin_arrival $leaf Y]
        if {$arrival eq "" || $own eq "" || $arrival > $own} {
            continue
        }
        set distance [cb_distance $inst $leaf]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best ne ""} {
        set old_net [$clock_in getNet]
        $clock_in disconnect
        $clock_in connect [[$best findITerm Y] getNet]
        # A delay buffer left without loads goes too
        set loads 0
        foreach iterm [$old_net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {!$loads && [string match delaybuf_* [$driver getName]]} {
            [$driver findITerm A] disconnect
            [$driver findITerm Y] disconnect
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $old_net
        }
        puts [format "Clock balance: %s moved from %s to %s, %d registers below up to %.1f ps" \
                  [$inst getName] [$driver getName] [$best getName] [llength $sinks] $latest]
        incr cb_regated
    }

    # Root buffer straight to the flops, when it drives leaf buffers alone
    set roots [lmap iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }]
    if {[llength $roots] != 1} {
        continue
    }
    set root [[lindex $roots 0] getInst]
    if {![string match BUF* [[$root getMaster] getName]]} {
        continue
    }
    set root_net [[$root findITerm Y] getNet]
    set leaves {}
    set flops {}
    set dummies {}
    foreach iterm [$root_net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set leaf [$iterm getInst]
        if {![string match BUF* [[$leaf getMaster] getName]]} {
            set leaves {}
            break
        }
        lappend leaves $leaf
        foreach load [[[$leaf findITerm Y] getNet] getITerms] {
            if {[$load isOutputSignal]} {
                continue
            }
            set cell [$load getInst]
            if {[string match INV* [[$cell getMaster] getName]] && [[$cell findITerm Y] getNet] eq "NULL"} {
                lappend dummies $cell
            } else {
                lappend flops $load
            }
        }
    }
    if {![llength $leaves] || [llength $flops] > 32} {
        continue
    }
    set simple 1
    foreach load $flops {
        if {[[$load getMTerm] getSigType] ne "CLOCK"} {
            set simple 0
        }
    }
    if {!$simple} {
        continue
    }
    # The tree builder's dummy loads balanced the leaf nets that go
    foreach cell $dummies {
        odb::dbInst_destroy $cell
    }
    foreach leaf $leaves {
        set leaf_net [[$leaf findITerm Y] getNet]
        foreach load [$leaf_net getITerms] {
            if {![$load isOutputSignal]} {
                $load disconnect
                $load connect $root_net
            }
        }
        [$leaf findITerm A] disconnect
        [$leaf findITerm Y] disconnect
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $leaf_net
    }
    puts [format "Clock balance: %s drives %d flops of %s directly, %d leaf buffers taken out" \
              [$root getName] [llength $flops] [$inst getName] [llength $leaves]]
    incr cb_flattened
}

# ----------------------------------------------------------------------------
# Delay buffers in front of early lane pins
# ----------------------------------------------------------------------------
# The four lanes' core_clk pins lie on one vertical line, on leaf nets that
# run 30 to 70 um over the strips, so their arrivals differ by the wire: 37
# ps between lanes 0 and 1 in sign-off's extraction of the build of commit
# 9a3db4e. Each pin gets delay buffers until its lane's earliest register
# (pin arrival plus the view's shortest clock tree path, derated late) is no
# earlier than the top's registers' first percentile, and loses one when it
# is more than a buffer later. The first attempt aligned the lanes to the
# latest lane pin instead; routed, the lanes came within 11 ps of each
# other but 28 ps before the top's earliest registers, since the pin it
# aligned to moved when the others left its leaf net. The global-route
# estimate reads the top's register tree about 40 ps later than sign-off
# and the lanes about 10 ps later, so this target puts the lanes' earliest
# registers some 30 ps inside the top's range in sign-off, where the lanes'
# 27 ps of own spread still ends well before the top's latest registers.
# One BUFx12 on a short net adds about 21 ps at SS (the tree builder's delay
# buffers on the build of commit 9a3db4e read 21.3 to 25.9 ps).
set cb_step 21.0
set cb_added 0

# Delay buffers of this step in front of a pin, the last one driving it
proc cb_pin_buffers {iterm} {
    set buffers {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf_pin_* [[$driver getInst] getName]]} {
            break
        }
        lappend buffers [$driver getInst]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $buffers
}

# One round: each pin's earliest register moves towards the top's first
# percentile, by whole buffers. Returns the number of changes.
proc cb_align_pins {} {
    global cb_block cb_blocks cb_master cb_step cb_added cb_early
    set changes 0
    foreach entry $cb_blocks {
        lassign $entry pin arrival first last
        set iterm [[$cb_block findInst [file dirname $pin]] findITerm [file tail $pin]]
        set target $cb_early
        set short [expr {$target - $first}]
        if {$short > 0} {
            set count [expr {int(ceil($short / $cb_step))}]
        } elseif {-$short > $cb_step} {
            set count -1
        } else {
            set count 0
        }
        set buffers [cb_pin_buffers $iterm]
        # At most four in front of a pin, about 90 ps
        set count [expr {min($count, 4 - [llength $buffers])}]
        if {$count < 0 && [llength $buffers]} {
            # One buffer too many: the last one goes
            set buffer [lindex $buffers 0]
            set in [[$buffer findITerm A] getNet]
            set out [[$buffer findITerm Y] getNet]
            $iterm disconnect
            $iterm connect $in
            [$buffer findITerm A] disconnect
            [$buffer findITerm Y] disconnect
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $out
            incr cb_added -1
            incr changes
            puts [format "Clock balance: one delay buffer less before %s, its first register at %.1f ps against %.1f ps" \
                      $pin $first $target]
            continue
        }
        if {$count <= 0} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set driven [$iterm getNet]
        set base [llength $buffers]
        for {set index $base} {$index < $base + $count} {incr index} {
            set name clkbuf_pin_[file dirname $pin]_[file tail $pin]_$index
            set buffer [odb::dbInst_create $cb_block $cb_master $name]
            set next [odb::dbNet_create $cb_block clknet_pin_[file dirname $pin]_[file tail $pin]_$index]
            if {$buffer eq "NULL" || $next eq "NULL"} {
                utl::error FLW 971 "Can't make the delay buffer $name."
            }
            $next setSigType CLOCK
            [$buffer findITerm A] connect $driven
            [$buffer findITerm Y] connect $next
            # Below the pin, in the channel or band south of the strip
            $buffer setLocation [expr {$x - [$cb_master getWidth] / 2}] \
                [expr {$y - (2 + $index) * [$cb_master getHeight]}]
            $buffer setPlacementStatus PLACED
            set driven $next
        }
        $iterm disconnect
        $iterm connect $driven
        puts [format "Clock balance: %d delay buffers more before %s, its first register at %.1f ps against %.1f ps" \
                  $count $pin $first $target]
        incr cb_added $count
        incr changes
    }
    return $changes
}

# Each round is timed on the incremental global route of the last
for {set cb_round 0} {$cb_round < 3} {incr cb_round} {
    if {![cb_align_pins]} {
        break
    }
    global_connect
    detailed_placement
    global_route -end_incremental
    cb_estimate
    lassign [cb_report "round $cb_round"] cb_early cb_late
    global_route -start_incremental
}
if {$cb_added} {
    global_connect
}
detailed_placement
global_route -end_incremental
cb_estimate
cb_report after
puts "Clock balance: $cb_removed delay buffers taken out, $cb_added added, $cb_regated clock gates moved, $cb_flattened gated trees flattened"
