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
# The flow's constraints time the registers behind the clk_axi gate from clk, so that the tree
# builder sees that gate's subtree delay; with clk_axi defined it found no clk path to them and
# left the AXI registers about 1 ns late.
if {[llength [get_clocks -quiet clk_axi]] > 0} {
    utl::error FLW 949 "clk_axi is defined in the flow; the tree builder would not see its registers"
}

# Bank views
# The bank's own tree and ours scale differently from SS to FF, so each bank is balanced for its
# mean flop arrival at SS, the midpoint of the view's shortest and longest tree paths.
proc view_insertion {file kind} {
    set library [open $file]
    set text [read $library]
    close $library
    regexp [format {%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $kind] $text -> value
    return $value
}
set ::bank_insertion [expr {([view_insertion $::env(BANK_LIB_SLOW) max] \
    + [view_insertion $::env(BANK_LIB_SLOW) min]) / 2.0}]
set ::bank_insertion_fast [expr {([view_insertion $::env(BANK_LIB_FAST) max] \
    + [view_insertion $::env(BANK_LIB_FAST) min]) / 2.0}]
utl::info FLW 952 [format "bank insertion delay %.0f ps at SS, %.0f ps at FF" \
    $::bank_insertion $::bank_insertion_fast]

# Clock gates near their loads
# The placer ignores clock nets, so a gate follows its enable. The clk_axi gate sat at the notch
# beside the phase register, 200 um from most of the AXI registers that it clocks. A gate that
# far from the median of its loads moves there, and the legalizer finds it a site.
proc median {values} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm GCLK]
    set loads [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output]
    if {![llength $loads]} continue
    set x [median [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]]
    set y [median [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]]
    lassign [$inst getLocation] gate_x gate_y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$distance < [ord::microns_to_dbu 50]} continue
    $inst setLocation $x $y
    utl::info FLW 956 [format "%s moved %.0f um to its loads at (%.1f, %.1f)" [$inst getName] \
        [ord::dbu_to_microns $distance] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Clock roots
# One tree over every sink had its root at the notch's inner corner, 330 um from the port, and
# gave the west column's registers 550 ps of wire before their first branch. So the builder gets
# three trees: the west column's, the spine's east of P3, and the strips' beside and above P3. The banks' pins take no part in it. After the build, a trunk of our own runs from the
# port along the west column, the spine and the strip to the three roots and the four bank pins.
set clock_port [$block findBTerm clk]
set ::clock_port_net [$clock_port getNet]
set ::clock_roots {}
foreach name {clk_core clk_east clk_north} {
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] ${name}_root]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$driver findITerm Y] connect $net
    dict set ::clock_roots $name $net
}

set die [$block getDieArea]
set upper_box {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "eresma_bank"} continue
    if {$upper_box eq {} || [[$inst getBBox] yMin] > [$upper_box yMin]} {
        set upper_box [$inst getBBox]
    }
}
set ::bank_clock_pins {}
foreach iterm [$::clock_port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    $iterm disconnect
    if {[[$inst getMaster] getName] eq "eresma_bank"} {
        lappend ::bank_clock_pins $iterm
    } elseif {$y >= [$die yMax] / 2 + [ord::microns_to_dbu 12.0] && $x >= [$upper_box xMin]} {
        $iterm connect [dict get $::clock_roots clk_north]
    } elseif {$x >= [$upper_box xMin]} {
        $iterm connect [dict get $::clock_roots clk_east]
    } else {
        $iterm connect [dict get $::clock_roots clk_core]
    }
}

# Each root starts at the centre of its sinks, and the port drives them until the trunk is built.
foreach name {clk_core clk_east clk_north} {
    set net [dict get $::clock_roots $name]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set root [$block findInst ${name}_root]
    $root setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $root setPlacementStatus PLACED
    [$root findITerm A] connect $::clock_port_net
    utl::info FLW 957 "$name: [llength $xs] sinks"
}

# The builder takes only the nets that it is given: the west column's root and its gates'
# outputs. Around the notch it put the top of each tree 90 um away from its sinks, in the strip
# above P3, so the spine's and the strips' nets get small cluster trees of our own after it.
proc tree_of {gate} {
    while 1 {
        set net [[$gate findITerm CLK] getNet]
        set gate {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                set gate [$iterm getInst]
            }
        }
        if {$gate eq {}} {
            return [$net getName]
        }
    }
}

set tree_nets [list [[dict get $::clock_roots clk_core] getName]]
set ::local_nets [list [dict get $::clock_roots clk_east] [dict get $::clock_roots clk_north]]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm GCLK] getNet]
    if {[tree_of $inst] eq "clk_core"} {
        lappend tree_nets [$output getName]
    } else {
        lappend ::local_nets $output
    }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $tree_nets " "]]]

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
