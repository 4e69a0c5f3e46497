# Bank clock tree: wire model, gate sizes and macro clock pins

# The platform estimates clock wires at 51 ohm/um, where the M5 that carries the tree has 19, and
# the tree builder then pads the tree with buffers.
set_wire_rc -clock -layer M5

# Clock gates
# Each gate drives the root of its own subtree, and the tree builder never sizes a gate, so the
# smallest gate that the RTL instantiates is raised to x4 first.
foreach gate [get_cells -filter "ref_name =~ ICGx1_ASAP7_75t_*"] {
    replace_cell $gate [string map {ICGx1_ ICGx4_} [get_property $gate ref_name]]
}

# Macro clock pins
# The tree builder would put the four macros on a tree of their own and clock them well before
# the registers that read them. They leave the clock net here and join the register tree after.
set block [ord::get_db_block]
set ::bank_macro_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "clk"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend ::bank_macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
utl::info FLW 950 "[llength $::bank_macro_clocks] macro clock pins held off the tree"
