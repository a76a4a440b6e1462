# ============================================================================
# cts_pre.tcl : top level, before clock tree synthesis
# ============================================================================

# Clock wires are routed on M4 and M5, so the tree is sized for M5 and not
# for the platform's 51 ohm/um estimate.
set_wire_rc -clock -layer M5

# SRAM clock pins leave core_clk while the tree is built. On the macro tree
# beside the lanes they would be clocked well before the flops that feed
# them; cts_post.tcl hangs each on the nearest leaf of the register tree.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
        continue
    }
    set iterm [$inst findITerm clk]
    lappend ::sram_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
}
puts "Disconnected [llength $::sram_clock_pins] SRAM clock pins for the tree"
