# ============================================================================
# outline.tcl : top outline derived from the strip and SRAM sizes
# ============================================================================

# Strip and core origins lie on a 2.16 um grid (8 rows, 45 M4 tracks) in y
# and a 0.432 um grid (8 sites, 9 M5 tracks) in x, so the partitions' pins
# meet the top's tracks and every channel holds whole rows.
proc top_outline {lane_width lane_height sram_height} {
    set y_grid 2.16
    set x_grid 0.432
    set margin 2.16
    set column 4.32
    set least_channel 4.32

    # Rows above the log SRAMs' height for the band's logic. With 16 words
    # in each log lane buffer the top has about 9,400 um2 of cells, which
    # filled the band to 69% beside the SRAMs and left global routing in
    # overflow. 19.44 um (9 x 2.16) bring it near 53%.
    set logic_rows 19.44

    set period  [on_grid [expr {$lane_height + $least_channel}] $y_grid]
    set channel [nm [expr {$period - $lane_height}]]
    set band    [on_grid [expr {$sram_height + $channel + $logic_rows}] $y_grid]

    set strip_x    [nm [expr {$margin + $column}]]
    set core_width [on_grid [expr {$lane_width + 2 * $column}] $x_grid]
    set die_width  [nm [expr {$core_width + 2 * $margin}]]
    set die_height [nm [expr {2 * $margin + $band + 4 * $lane_height + 3 * $channel}]]

    set strips {}
    for {set lane 0} {$lane < 4} {incr lane} {
        lappend strips [nm [expr {$margin + $band + (3 - $lane) * $period}]]
    }

    return [dict create \
        die     [list 0 0 $die_width $die_height] \
        core    [list $margin $margin [nm [expr {$die_width - $margin}]] [nm [expr {$die_height - $margin}]]] \
        band    [list $margin $margin [nm [expr {$die_width - $margin}]] [nm [expr {$margin + $band}]]] \
        channel $channel \
        strip_x $strip_x \
        strips  $strips]
}

proc nm {value} {
    return [expr {round($value * 1000) / 1000.0}]
}

proc on_grid {value grid} {
    return [nm [expr {ceil($value / $grid - 1e-6) * $grid}]]
}

# Run by tclsh with the lane and log SRAM LEFs, it prints DIE_AREA and
# CORE_AREA for the flow.
proc lef_size {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
        error "No SIZE in $file"
    }
    return [list $width $height]
}

if {[info exists ::argv0] && [file tail $::argv0] eq [file tail [info script]]} {
    lassign [lef_size [lindex $::argv 0]] lane_width lane_height
    lassign [lef_size [lindex $::argv 1]] sram_width sram_height
    set outline [top_outline $lane_width $lane_height $sram_height]
    puts [concat [dict get $outline die] [dict get $outline core]]
}
