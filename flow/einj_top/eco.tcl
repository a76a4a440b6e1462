# ============================================================================
# eco.tcl : top level, extracted repair with an incremental route
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join [file dirname [info script]] clock_sinks.tcl]

set_thread_count $::env(NUM_CORES)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc summary {stage} {
    puts "ECO $stage setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps,\
          slew violations [sta::max_slew_violation_count]"
}

# ----------------------------------------------------------------------------
# Parasitics of the routed database
# ----------------------------------------------------------------------------
# The routed database is extracted in a session of its own (extract_spef.tcl
# in the stage's recipe), because extract_parasitics rebuilds every wire of
# the block without the router's patches. Nothing in this session extracts
# before the database is written.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_ROUTED_SPEF)
}
summary before
report_check_types -max_slew -max_capacitance -violators

# ----------------------------------------------------------------------------
# Snapshot of cells and pins
# ----------------------------------------------------------------------------
# A net keeps its wire while every pin it reaches has the same shapes in
# the same place. A Vt swap keeps the footprint, so it leaves the wire.
array set mterm_shapes {}
proc pin_key {iterm} {
    global mterm_shapes
    set inst [$iterm getInst]
    set mterm [$iterm getMTerm]
    set master [[$inst getMaster] getName]
    set name $master/[$mterm getName]
    if {![info exists mterm_shapes($name)]} {
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
        set mterm_shapes($name) $shapes
    }
    return [list [$inst getName] [$mterm getName] [$inst getOrient] [$inst getLocation] \
                $mterm_shapes($name)]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [pin_key $iterm]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

array set master_of {}
array set status_of {}
foreach inst [$block getInsts] {
    set master_of([$inst getName]) [[$inst getMaster] getName]
    set status_of([$inst getName]) [$inst getPlacementStatus]
}
array set pins_of {}
foreach net [$block getNets] {
    set pins_of([$net getName]) [net_pins $net]
}

# ----------------------------------------------------------------------------
# Routing layers and incremental global route
# ----------------------------------------------------------------------------
# The database keeps the flow's layer range, clock layers and adjustments,
# and nothing is set again here.
set tech [ord::get_db_tech]
set bottom       [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set top          [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set clock_bottom [[$tech findRoutingLayer [$block getMinLayerForClock]] getName]
set clock_top    [[$tech findRoutingLayer [$block getMaxLayerForClock]] getName]
puts "ECO routing layers $bottom-$top, clock $clock_bottom-$clock_top"

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
foreach clock {core_clk pclk} {
    set moved [hang_stray_sinks $clock *]
    puts "ECO moved [llength $moved] $clock sinks to leaves"
}

set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
summary slew

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering \
    -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -verbose
summary setup

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
summary hold

# ----------------------------------------------------------------------------
# Legalize the new and resized cells only
# ----------------------------------------------------------------------------
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists master_of($name)]} {
        lappend changed $inst
        puts "ECO added $name [[$inst getMaster] getName]"
    } elseif {$master_of($name) ne [[$inst getMaster] getName]} {
        lappend changed $inst
        puts "ECO resized $name $master_of($name) -> [[$inst getMaster] getName]"
    } elseif {$status_of($name) eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
puts "ECO new or resized cells: [llength $changed]"

detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists status_of($name)] && $status_of($name) eq "PLACED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------
set rerouted 0
set destroyed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {[info exists pins_of($name)] && $pins_of($name) eq [net_pins $net]} {
        continue
    }
    incr rerouted
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
    puts "ECO reroute $name"
}
puts "ECO nets whose pins changed or moved: $rerouted, wires removed: $destroyed"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_5_4_eco.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Arguments exactly as the flow's detailed route builds them
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
    set route_args $::env(DETAILED_ROUTE_ARGS)
} else {
    lappend route_args -drc_report_iter_step 5
}
set route_args [concat [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
                            -output_maze $::env(RESULTS_DIR)/5_4_eco_maze.log] $route_args]

# The router stops with DRT-1231 on a kept net whose pin lost its access
# point to a new neighbour. That net's wire is removed too, and the route
# starts again.
proc route_changed_nets {route_args} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {log_cmd detailed_route {*}$route_args} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
        if {![llength $pins]} {
            error $message
        }
        foreach {match pin} $pins {
            # The database keeps the escapes of hierarchical names
            set inst [$block findInst [file dirname $pin]]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} [file dirname $pin]]]
            }
            if {$inst ne "NULL"} {
                set net [[$inst findITerm [file tail $pin]] getNet]
            } else {
                set bterm [$block findBTerm [string map {\\ {}} $pin]]
                if {$bterm eq "NULL"} {
                    error "DRT-1231 names $pin, which is neither a cell pin nor a port"
                }
                set net [$bterm getNet]
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            puts "ECO reroute [$net getName] for pin $pin without access point"
        }
    }
    utl::error FLW 972 "The ECO's detailed route found pins without access point after four attempts."
}

route_changed_nets $route_args

# Antennas as the flow's detailed route repairs them
if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
    set antenna_rounds 1
    if {[repair_antennas]} {
        route_changed_nets $route_args
    }
    while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
        repair_antennas
        route_changed_nets $route_args
        incr antenna_rounds
    }
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
set violations [detailed_route_num_drvs]
puts "ECO detailed route violations: $violations"

# ----------------------------------------------------------------------------
# Fill, supplies and database
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
    utl::error FLW 970 "The ECO left nets unrouted."
}
if {$violations > 0} {
    utl::error FLW 971 "The ECO's detailed route left $violations violations."
}

write_db $::env(ECO_OUT)

# ----------------------------------------------------------------------------
# Extracted result
# ----------------------------------------------------------------------------
# Extraction rewrites the wires, so it runs only after the database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
summary after
report_check_types -max_slew -max_capacitance -violators
