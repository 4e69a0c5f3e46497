# Abstract of the top for chip integration

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set lef $::env(HANDOFF_OUT)
write_abstract_lef -bloat_occupied_layers $lef.full

# write_abstract_lef covers the die's whole box on every layer that it uses, the notch too. Each
# obstruction is cut back to the L, so that the micro-op cache keeps every layer over the notch.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set notch_x [expr {double([$die xMax] / 2) / $dbu}]
set notch_y [expr {double([$die yMax] / 2) / $dbu}]

set source [open $lef.full]
set target [open $lef w]
set in_obstructions 0
while {[gets $source line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstructions 1
    }
    if {$in_obstructions && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
        if {$x0 != 0 || $y0 != 0 || abs($x1 - $width) > 1e-3 || abs($y1 - $height) > 1e-3} {
            utl::error FLW 941 "obstruction $x0 $y0 $x1 $y1 is not the die's box"
        }
        puts $target [format "%sRECT  0 0 %g %g ;" $indent $width $notch_y]
        puts $target [format "%sRECT  0 %g %g %g ;" $indent $notch_y $notch_x $height]
        continue
    }
    puts $target $line
}
close $source
close $target
file delete $lef.full
