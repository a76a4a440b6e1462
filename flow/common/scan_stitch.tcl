# ============================================================================
# scan_stitch.tcl : scan chain stitching by location
# ============================================================================

# Input port and inversion behind a pin, through buffers, inverters and
# clock gates
proc scan_source_port {iterm} {
    set net [$iterm getNet]
    set inverted 0
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [list [$port getName] $inverted]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        switch -regexp -- [[$inst getMaster] getName] {
            {^(BUF|HB)}    { set pin A }
            {^(INV|CKINV)} { set pin A; set inverted [expr {!$inverted}] }
            {^ICG}         { set pin CLK }
            default        { return {} }
        }
        set net [[$inst findITerm $pin] getNet]
    }
    return {}
}

# Manhattan distance
proc scan_distance {a b} {
    lassign $a xa ya
    lassign $b xb yb
    return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

# Lower left corner, width and height of the flops' extent
proc scan_extent {flops} {
    set xs [lmap flop $flops {lindex [$flop getLocation] 0}]
    set ys [lmap flop $flops {lindex [$flop getLocation] 1}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    return [list $x0 $y0 [expr {[tcl::mathfunc::max {*}$xs] - $x0 + 1}] \
                         [expr {[tcl::mathfunc::max {*}$ys] - $y0 + 1}]]
}

# Serpentine order along the longer side. A band pitch of sqrt(3 / density)
# gives the shortest path for evenly spread flops.
proc scan_order {flops} {
    lassign [scan_extent $flops] x0 y0 width height
    set pitch [expr {sqrt(3.0 * $width * $height / [llength $flops])}]

    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        if {$width >= $height} {
            set band [expr {int(($x - $x0) / $pitch)}]
            set step $y
        } else {
            set band [expr {int(($y - $y0) / $pitch)}]
            set step $x
        }
        if {$band % 2} {
            set step [expr {-$step}]
        }
        lappend keyed [list $band $step $flop]
    }
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

    # Flops behind one clock gate stay together, in the same serpentine
    # order. The tree builder gives every gate a subtree of its own, so a
    # link between two gates carries their skew and needed up to three hold
    # cells, where a link inside one leaf needs one at most.
    set groups [dict create]
    foreach item $keyed {
        set flop [lindex $item 2]
        dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
    }

    # Each next gate is the one with an end nearest the last flop, entered
    # at that end, so that no link crosses the block between two gates (an
    # 86 um link reached 331 ps of slew at SS).
    set first [lindex [dict keys $groups] 0]
    set order [dict get $groups $first]
    dict unset groups $first
    while {[dict size $groups] > 0} {
        set here [[lindex $order end] getLocation]
        set best ""
        set best_distance 0
        dict for {gate flops} $groups {
            foreach end {0 end} {
                set distance [scan_distance $here [[lindex $flops $end] getLocation]]
                if {$best eq "" || $distance < $best_distance} {
                    set best [list $gate $end]
                    set best_distance $distance
                }
            }
        }
        lassign $best gate end
        set flops [dict get $groups $gate]
        if {$end eq "end"} {
            set flops [lreverse $flops]
        }
        lappend order {*}$flops
        dict unset groups $gate
    }
    return $order
}

# Stitch scan_in[i] to scan_out[i] for each i in chains. lockup is empty or
# {lead main}: the lead clock's flops then open the first chain of the main
# clock and pass into it through a lockup latch on the lead clock. The
# chains' lengths and inversions are written to record.
proc stitch_scan_chains {chains lockup record} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    lassign $lockup lead_clock main_clock
    set enable_net [[$block findBTerm scan_en] getNet]
    set start_time [clock milliseconds]

    foreach chain $chains {
        foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
            if {[$block findBTerm $port] eq "NULL"} {
                utl::error FLW 910 "No port $port."
            }
        }
    }

    # ------------------------------------------------------------------------
    # Scan flops by clock
    # ------------------------------------------------------------------------
    set domains {}
    set enables 0
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        if {![$inst isPlaced]} {
            utl::error FLW 911 "Scan flop $name is not placed."
        }
        if {[[$inst findITerm SI] getNet] ne "NULL"} {
            utl::error FLW 912 "Scan flop $name is already stitched."
        }
        set root [scan_source_port [$inst findITerm CLK]]
        if {[llength $root] == 0 || [lindex $root 1]} {
            utl::error FLW 913 "No clock port reaches $name without inversion."
        }
        dict lappend domains [lindex $root 0] $inst

        if {[lindex [scan_source_port [$inst findITerm SE]] 0] ne "scan_en"} {
            [$inst findITerm SE] connect $enable_net
            incr enables
        }
    }
    if {$enables > 0} {
        utl::warn FLW 914 "Connected SE of $enables scan flops to scan_en."
    }

    # Lockup latch and port buffer in the flops' flavour
    regexp {_ASAP7_75t_[A-Z]+$} [[[lindex [dict values $domains] 0 0] getMaster] getName] flavour
    set latch_master  [$db findMaster DLLx1$flavour]
    set buffer_master [$db findMaster BUFx2$flavour]
    if {$latch_master eq "NULL" || $buffer_master eq "NULL"} {
        utl::error FLW 922 "No DLLx1$flavour or BUFx2$flavour in the libraries."
    }

    # ------------------------------------------------------------------------
    # Chains for each clock
    # ------------------------------------------------------------------------
    set weights {}
    dict for {clock flops} $domains {
        if {$clock ne $lead_clock} {
            dict set weights $clock [llength $flops]
        }
    }
    if {[llength $lockup] > 0} {
        if {![dict exists $domains $lead_clock] || ![dict exists $weights $main_clock]} {
            utl::error FLW 915 "No scan flops on $lead_clock or $main_clock."
        }
        dict incr weights $main_clock [llength [dict get $domains $lead_clock]]
    }
    if {[dict size $weights] > [llength $chains]} {
        utl::error FLW 916 "[dict size $weights] clocks for [llength $chains] chains."
    }

    # One chain a clock, then each spare to the longest chains
    set shares [dict map {clock weight} $weights {expr 1}]
    for {set spare [expr {[llength $chains] - [dict size $weights]}]} {$spare > 0} {incr spare -1} {
        set longest 0
        dict for {clock weight} $weights {
            set length [expr {($weight + [dict get $shares $clock] - 1) / [dict get $shares $clock]}]
            if {$length > $longest} {
                set longest $length
                set widest $clock
            }
        }
        dict incr shares $widest
    }

    set clocks [lsort [dict keys $weights]]
    if {[llength $lockup] > 0} {
        set clocks [linsert [lsearch -all -inline -not $clocks $main_clock] 0 $main_clock]
    }

    # ------------------------------------------------------------------------
    # Chain order
    # ------------------------------------------------------------------------
    set links {}
    set names {}
    foreach clock $clocks {
        set share [dict get $shares $clock]
        set flops [dict get $domains $clock]
        set count [llength $flops]
        set lead  {}
        if {$clock eq $main_clock} {
            set lead [scan_order [dict get $domains $lead_clock]]
        }

        # One strip a chain along the longer side, the first one nearest the
        # lead flops. Every chain then spans the block from end to end.
        lassign [lrange [scan_extent $flops] 2 3] width height
        set across [expr {$width >= $height}]
        set keyed [lmap flop $flops {list [lindex [$flop getLocation] $across] $flop}]
        set order [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
        if {[llength $lead] > 0} {
            set middle [lindex [[lindex $lead [expr {[llength $lead] / 2}]] getLocation] $across]
            set low    [lindex [[lindex $order 0] getLocation] $across]
            set high   [lindex [[lindex $order end] getLocation] $across]
            if {abs($high - $middle) < abs($low - $middle)} {
                set order [lreverse $order]
            }
        }

        # Balanced lengths, with the lead flops counted in the first chain
        set total [expr {$count + [llength $lead]}]
        set size  [expr {($total + $share - 1) / $share - [llength $lead]}]
        set size  [expr {$share == 1 ? $count : max(1, min($size, $count - $share + 1))}]
        set rest  [expr {$count - $size}]
        set first 0
        for {set part 0} {$part < $share} {incr part} {
            if {$part > 0} {
                set size [expr {$rest / ($share - 1) + ($part - 1 < $rest % ($share - 1))}]
            }
            if {$size < 1} {
                utl::error FLW 917 "Too few $clock flops for $share chains."
            }
            set piece [scan_order [lrange $order $first [expr {$first + $size - 1}]]]
            incr first $size

            # Direction towards scan_out, from scan_in or from the lead flops
            set chain [lindex $chains [llength $links]]
            set scan_in  [lrange [[$block findBTerm "scan_in\[$chain\]"] getFirstPinLocation] 1 2]
            set scan_out [lrange [[$block findBTerm "scan_out\[$chain\]"] getFirstPinLocation] 1 2]
            set head [[lindex $piece 0] getLocation]
            set tail [[lindex $piece end] getLocation]
            set forward [scan_distance $tail $scan_out]
            set reverse [scan_distance $head $scan_out]
            if {$part > 0 || [llength $lead] == 0} {
                incr forward [scan_distance $scan_in $head]
                incr reverse [scan_distance $scan_in $tail]
            }
            if {$reverse < $forward} {
                set piece [lreverse $piece]
            }

            # A first synchronizer stage may not end a chain, because its
            # output would then reach a port. The last other flop is moved
            # to the end instead.
            set spot [expr {[llength $piece] - 1}]
            while {$spot >= 0 && [string match *sync_stage1* [[lindex $piece $spot] getName]]} {
                incr spot -1
            }
            if {$spot < 0} {
                utl::error FLW 918 "A $clock chain holds only first synchronizer stages."
            }
            set piece [concat [lreplace $piece $spot $spot] [list [lindex $piece $spot]]]

            if {$part == 0 && [llength $lead] > 0} {
                set head      [[lindex $piece 0] getLocation]
                set lead_head [[lindex $lead 0] getLocation]
                set lead_tail [[lindex $lead end] getLocation]
                if {[scan_distance $lead_head $head] < [scan_distance $lead_tail $head]} {
                    set lead [lreverse $lead]
                }
                set piece [concat $lead lockup $piece]
                lappend names "$lead_clock $clock"
            } else {
                lappend names $clock
            }
            lappend links $piece
        }
    }

    # ------------------------------------------------------------------------
    # Connections
    # ------------------------------------------------------------------------
    set report {}
    foreach chain $chains piece $links name $names {
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set source [$scan_in getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $source
        }

        # The lockup latch hangs on the clock port's net, not behind a clock
        # gate, because OpenSTA passes no edge through a gate whose SE is
        # held at 1 and would leave the latch untimed in shift mode.
        set flops 0
        foreach element $piece {
            if {$element eq "lockup"} {
                set latch [odb::dbInst_create $block $latch_master scan_lockup$chain]
                [$latch findITerm D] connect $source
                [$latch findITerm CLK] connect [[$block findBTerm $lead_clock] getNet]
                set source [odb::dbNet_create $block scan_lockup${chain}_q]
                [$latch findITerm Q] connect $source
                $latch setLocation {*}[$launch getLocation]
                $latch setPlacementStatus PLACED
                continue
            }
            [$element findITerm SI] connect $source
            set source [[$element findITerm QN] getNet]
            if {$source eq "NULL"} {
                set source [odb::dbNet_create $block scan_link${chain}_$flops]
                [$element findITerm QN] connect $source
            }
            set launch $element
            incr flops
        }

        # scan_out off its tie cell
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set sink [$scan_out getNet]
        if {$sink eq "NULL"} {
            set sink [odb::dbNet_create $block "scan_out\[$chain\]"]
            $scan_out connect $sink
        }
        foreach iterm [$sink getITerms] {
            set tie [$iterm getInst]
            if {![string match TIE* [[$tie getMaster] getName]]} {
                utl::error FLW 919 "scan_out\[$chain\] is driven by [$tie getName], not a tie cell."
            }
            $iterm disconnect
            set used 0
            foreach pin [$tie getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $tie
            }
        }
        set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer$chain]
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $sink
        $buffer setLocation {*}[$launch getLocation]
        $buffer setPlacementStatus PLACED

        # QN only, so every flop inverts
        set inverted [expr {$flops % 2}]
        lappend report [format "%-7s %-7s %-9s %-10s %s" $chain $flops [expr {[llength $piece] - $flops}] $inverted $name]
        utl::info FLW 920 "Scan chain $chain: $flops flops ($name)."
    }

    global_connect

    # ------------------------------------------------------------------------
    # Record
    # ------------------------------------------------------------------------
    set out [open $record w]
    puts $out [format "# %-5s %-7s %-9s %-10s %s" chain flops lockups inverted clocks]
    puts $out [join $report \n]
    close $out
    utl::info FLW 921 "Stitched [llength $chains] scan chains in [expr {([clock milliseconds] - $start_time) / 1000.0}] s."
}
