# Clock wires for the tree builder

# The platform estimates clock wires at 51 ohm/um, over twice what the M5 that carries the tree
# gives, and the tree builder then pads the tree with buffers.
set_wire_rc -clock -layer M5

# Clock gates
# The RTL instantiates the smallest gate, and the tree builder never sizes a gate. Each one drives
# the root of its own subtree, often over a long wire, so every gate is raised to x4 first.
foreach gate [get_cells -filter "ref_name =~ ICGx1_ASAP7_75t_*"] {
    replace_cell $gate [string map {ICGx1_ ICGx4_} [get_property $gate ref_name]]
}

# Divided clock
# The timer finds no clk path to the registers behind the clk_axi gate while clk_axi is defined,
# so the tree builder cannot see that gate's subtree delay and leaves the AXI registers about
# 1 ns late. The generated clock is removed for the build and comes back when the constraints
# are read again after it.
delete_generated_clock [get_clocks clk_axi]

# Bank clock pins
# A placed bank has no clock tree of its own yet, so its view puts every flop of the bank on the
# clock pin (over 400 fF), and its timing arcs carry that unbuffered net's delay, which the view
# states as its insertion delay. The tree builder balances the whole tree to such a slow pin and
# delays every register by nanoseconds. So the pin leaves the clock net here and gets a driver
# of its own on the built tree, at the point that is early by the view's insertion delay. The pin
# of a bank with its tree built is a buffer input and stays, and the builder balances it itself.
set library [open $::env(BANK_LIB_SLOW)]
set text [read $library]
close $library
regexp {pin\("?clk"?\)\s*\{[^\}]*?capacitance\s*:\s*([0-9.]+)} $text -> bank_clock_load
regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $text -> slow_insertion
set library [open $::env(BANK_LIB_FAST)]
regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} [read $library] -> fast_insertion
close $library

# The bank's own tree and ours scale differently from SS to FF, so the bank is placed for the
# mean of its two insertion delays, and setup at SS and hold at FF share the difference.
set ::bank_insertion [expr {($slow_insertion + $fast_insertion) / 2.0}]
set ::bank_clock_pins {}
if {$bank_clock_load > 50} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "eresma_bank"} continue
        set iterm [$inst findITerm clk]
        lappend ::bank_clock_pins [list [$inst getName] clk [[$iterm getNet] getName]]
        $iterm disconnect
    }
    utl::info FLW 952 "bank clock pins carry $bank_clock_load fF and join the tree after it is built"
}

# Ring macros
# The tree builder would put the ring macros on a macro tree with the banks, which clocks them
# well ahead of the registers that feed them and costs hold buffers on every input. Their clock
# pins leave the clock net here and join the built tree where the registers' mean arrival is.
set ::ring_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        lappend ::ring_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
        $iterm disconnect
    }
}

# Legalizer reach
# The tree builder moves branch buffers that fall in the notch onto its far edge, over 100 rows
# from the nearest row and past the legalizer's default reach. Detailed placement in this step
# may therefore move a cell as far as the notch is tall.
rename ::detailed_placement ::detailed_placement_near
proc ::detailed_placement {args} {
    ::detailed_placement_near -max_displacement {150 150} {*}$args
}
