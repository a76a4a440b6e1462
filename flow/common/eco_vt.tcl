# ============================================================================
# eco_vt.tcl : Vt swaps on the routed database
# ============================================================================
# The flow repairs on estimated parasitics, which read some long nets up to
# 16 ps better than extraction. This stage reads the routed database's
# extraction and chooses Vt swaps for the last setup, hold and slew misses.
# The kit's three Vt flavours of a cell share one layout but for the
# implant layer, so the routing stays exactly as it is.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set_thread_count $::env(NUM_CORES)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extraction, one SPEF read for each corner
# ----------------------------------------------------------------------------
# The SPEF comes from a session of its own (extract_spef.tcl), because
# extraction drops the router's patches from the wires it reads. A Vt swap
# moves no wire, so the SPEF stays valid.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}

proc summary {stage} {
    puts [format "ECO %s setup %.1f ps, hold %.1f ps, slew violations %d" $stage \
              [worst_slack -max] [worst_slack -min] [sta::max_slew_violation_count]]
}
summary before

array set master_of {}
foreach inst [$block getInsts] {
    set master_of([$inst getName]) [[$inst getMaster] getName]
}

# A swap marks the cell's nets for the global router, which must then be
# set up, or the swap stops on signal 11. The guides it makes again are
# not read by any later stage.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# ----------------------------------------------------------------------------
# Setup by faster Vt
# ----------------------------------------------------------------------------
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)
set_dont_use $::env(DONT_USE_CELLS)

# The resizer takes a cell of another layout as the Vt twin of a cell whose
# own twins are barred: on the top of commit d45281c it swapped the hold
# buffer HB4xp67_R for BUFx4_SL, which the check at the end stopped. Cells
# of barred masters are therefore held during this step.
set held {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $master]} {
            lappend held [$inst getName]
            break
        }
    }
}
set_dont_touch [get_cells $held]

repair_timing -setup -setup_margin $setup_margin -sequence vt_swap \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
    -skip_size_down -skip_last_gasp -verbose
unset_dont_touch [get_cells $held]
summary setup

# ----------------------------------------------------------------------------
# Hold by slower Vt
# ----------------------------------------------------------------------------
# repair_timing mends hold with buffers, which need new wires. Here each
# cell on a failing hold path, its launching flop included, moves one
# flavour slower (SLVT to LVT, LVT to RVT) where every setup path through
# it keeps the margin. Clock cells and clock gates are left alone.
proc slower_master {name} {
    foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
        if {[string match *$from $name]} {
            set other [string range $name 0 end-[string length $from]]$to
            if {[[ord::get_db] findMaster $other] ne "NULL"} {
                return $other
            }
            return ""
        }
    }
    return ""
}

proc setup_through {cell} {
    set worst 1e30
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set paths [find_timing_paths -through $pin -path_delay max]
        foreach path $paths {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

# Path objects go stale at the first swap, so each pass collects the cells
# of its failing paths before it swaps any.
set tried {}
for {set pass 0} {$pass < 20} {incr pass} {
    set paths [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 500 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        break
    }
    set candidates {}
    foreach path $paths {
        foreach point [get_property $path points] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if {$cell ne "" && [get_full_name $cell] ni $tried} {
                lappend tried [get_full_name $cell]
                lappend candidates $cell
            }
        }
    }
    set swaps 0
    foreach cell $candidates {
        set name [get_full_name $cell]
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master] || [string match *clkbuf* $name] || [string match *clkload* $name]} {
            continue
        }
        set slower [slower_master $master]
        if {$slower eq ""} {
            continue
        }
        set before [worst_slack -max]
        replace_cell $cell $slower
        set setup [setup_through $cell]
        if {$setup < $setup_margin} {
            replace_cell $cell $master
            puts [format "ECO hold kept %s %s: setup through it would be %.1f ps" $name $master $setup]
            continue
        }
        # A swap also changes the cell's pin capacitances, and with them its
        # driver's other loads and, for a flop, its leaf buffer's other
        # flops. On the routed scratch build of commit ccff69a the swaps of
        # this step took setup from +5.5 ps to -6.1 ps although no path
        # through a swapped cell fell under the margin.
        set after [worst_slack -max]
        if {$after < min($setup_margin, $before)} {
            replace_cell $cell $master
            puts [format "ECO hold kept %s %s: worst setup would be %.1f ps" $name $master $after]
            continue
        }
        incr swaps
        puts "ECO hold $name $master -> $slower"
    }
    puts "ECO hold pass $pass: [llength $paths] endpoints under the margin, $swaps swaps"
    if {$swaps == 0} {
        break
    }
}
summary hold

# ----------------------------------------------------------------------------
# Slew by faster drivers
# ----------------------------------------------------------------------------
# The driver of each net over its slew limit moves one flavour faster (RVT
# to LVT, LVT to SLVT) where hold through it keeps the margin and the
# design's worst hold stays above the margin or where it was.
proc faster_master {name} {
    foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
        if {[string match *$from $name]} {
            set other [string range $name 0 end-[string length $from]]$to
            if {[[ord::get_db] findMaster $other] ne "NULL"} {
                return $other
            }
            return ""
        }
    }
    return ""
}

proc hold_through {cell} {
    set worst 1e30
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        foreach path [find_timing_paths -through $pin -path_delay min] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

for {set pass 0} {$pass < 3 && [sta::max_slew_violation_count] > 0} {incr pass} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set drivers {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
            set cell [get_cells -of_objects $driver]
            if {[get_full_name $cell] ni [lmap item $drivers {get_full_name $item}]} {
                lappend drivers $cell
            }
        }
    }
    set swaps 0
    foreach cell $drivers {
        set master [get_property $cell ref_name]
        set faster [faster_master $master]
        if {$faster eq "" || [string match ICG* $master]} {
            continue
        }
        set before [worst_slack -min]
        replace_cell $cell $faster
        set hold [hold_through $cell]
        if {$hold < $hold_margin} {
            replace_cell $cell $master
            puts [format "ECO slew kept %s %s: hold through it would be %.1f ps" [get_full_name $cell] $master $hold]
            continue
        }
        # As in the hold step: the swap changes the cell's pin capacitances,
        # and with them the timing of paths that do not pass through it.
        set after [worst_slack -min]
        if {$after < min($hold_margin, $before)} {
            replace_cell $cell $master
            puts [format "ECO slew kept %s %s: worst hold would be %.1f ps" [get_full_name $cell] $master $after]
            continue
        }
        incr swaps
        puts "ECO slew [get_full_name $cell] $master -> $faster"
    }
    puts "ECO slew pass $pass: [llength $drivers] drivers, $swaps swaps"
    if {$swaps == 0} {
        break
    }
}
summary slew

# ----------------------------------------------------------------------------
# Only Vt flavours changed
# ----------------------------------------------------------------------------
# The swaps are written out and applied to the routed database in a fresh
# session (apply_swaps.tcl). In this session the resizer and the global
# router are set up, and on the second pass's top a database written here
# had lost the wires of 21 nets next to swapped cells.
set pattern {_ASAP7_75t_(R|L|SL)$}
set swaps {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![info exists master_of($name)]} {
        utl::error FLW 980 "The ECO added $name ($master)."
    }
    if {$master eq $master_of($name)} {
        continue
    }
    if {[regsub $pattern $master ""] ne [regsub $pattern $master_of($name) ""]} {
        utl::error FLW 981 "The ECO changed $name from $master_of($name) to $master, not only its Vt."
    }
    lappend swaps [list $name $master_of($name) $master]
}
if {[llength [$block getInsts]] != [array size master_of]} {
    utl::error FLW 982 "The ECO removed cells."
}
puts "ECO Vt swaps: [llength $swaps]"
report_check_types -max_slew -max_capacitance -violators

set handle [open $::env(ECO_SWAPS) w]
foreach swap $swaps {
    puts $handle $swap
}
close $handle
