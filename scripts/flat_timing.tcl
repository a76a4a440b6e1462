# ============================================================================
# flat_timing.tcl : one mode and corner of the flat hierarchy
# ============================================================================

source [file join [file dirname [info script]] checks.tcl]

# The SDC runs in this scope, so the script's own variables are set after it
check_load_timing flat_timing [check_env flat_timing CHECK_CORNER]
set name   flat_timing
set mode   [check_env $name FLAT_MODE]
set corner [check_env $name CHECK_CORNER]
set master [check_env $name FLAT_BLOCK_MASTER einj_lane]

# ----------------------------------------------------------------------------
# Partition exceptions in every copy
# ----------------------------------------------------------------------------
# The partition's SDC is read from its exception title to the end, inside
# each copy, with its two clocks named after the top's clocks at the copy's
# pins. It runs in a scope of its own, because it sets variables such as name.
# Any warning there means that an exception did not land as it does in the
# partition's own timing.
set block_sdc [check_file $name [check_env $name FLAT_BLOCK_SDC]]
set handle [open $block_sdc]
set block_text [read $handle]
close $handle
set title "# =+\n# Exceptions inside the partition\n"
if {![regexp -indices -line "^$title" $block_text found]} {
    check_fail $name "$block_sdc has no exception part"
}
set exceptions [string range $block_text [lindex $found 0] end]

foreach copy [get_cells -filter "ref_name == $master" *] {
    set path [get_full_name $copy]

    # Clocks at the copy's pins
    foreach {key pin} {lane_clock lane_clk core_clock core_clk} {
        set clocks {}
        foreach load [get_pins -quiet -of_objects [get_nets -quiet $path/$pin]] {
            foreach clock [get_property $load clocks] {
                if {[get_name $clock] ni $clocks} {
                    lappend clocks [get_name $clock]
                }
            }
        }
        if {[llength $clocks] != 1} {
            check_fail $name "lane exceptions of $path: $pin carries clocks {$clocks}, not one"
        }
        set copy_clock($key) [lindex $clocks 0]
    }

    sta::redirect_string_begin
    current_instance $path
    set failed [catch {
        apply {{exceptions lane_clock core_clock} {eval $exceptions}} \
            $exceptions $copy_clock(lane_clock) $copy_clock(core_clock)
    } message]
    current_instance
    set said [sta::redirect_string_end]
    if {$failed} {
        check_fail $name "lane exceptions of $path: $message"
    }
    if {[regexp -line {^(Warning|Error).*$} $said complaint]} {
        check_fail $name "lane exceptions of $path: $complaint"
    }
    puts "$name: lane exceptions of $path on $copy_clock(lane_clock) and $copy_clock(core_clock)"

    # The partition bounds its raw resets from its ports. Flat, those paths
    # start at the chip's reset pins, whose own exception must then bound
    # them and drop their hold check.
    foreach pin {lane_rst_n core_rst_n} {
        set ends [find_timing_paths -through $path/$pin -path_delay max -group_path_count 100]
        if {[llength $ends] == 0} {
            check_fail $name "lane exceptions of $path: $pin reaches no timed path"
        }
        foreach end $ends {
            if {![$end is_path_delay]} {
                check_fail $name "lane exceptions of $path: $pin reaches [get_full_name [$end pin]] without a bound"
            }
        }
        if {[llength [find_timing_paths -through $path/$pin -path_delay min]] > 0} {
            check_fail $name "lane exceptions of $path: $pin keeps a hold check"
        }
    }
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
set setup [worst_slack -max]
set hold  [worst_slack -min]
foreach {kind value} [list setup $setup hold $hold] {
    if {![string is double -strict $value] || abs($value) > 1e20} {
        check_fail $name "no $kind path in $mode at $corner"
    }
}

report_checks -path_delay max -group_path_count 1 -format full_clock_expanded
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded

foreach {kind delay} {setup max hold min} {
    set worst [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
    set ends {}
    foreach side {startpoint endpoint} {
        set clock [get_property $worst ${side}_clock]
        set clock [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
        lappend ends "[get_full_name [get_property $worst $side]] ($clock)"
    }
    puts "WORST $mode $corner $kind [join $ends { to }]"
}
puts [format "SLACK %s %s setup %.4f hold %.4f" $mode $corner \
          [expr {[check_ps $setup] / 1000.0}] [expr {[check_ps $hold] / 1000.0}]]
