# Cell counts of a block: total, flops, clock gates, buffers and the share of each Vt

proc report_cell_counts {title block} {
    set total 0
    set counts [dict create flops 0 clock_gates 0 buffers 0 physical 0 macros 0]
    set flavors [dict create LVT 0 RVT 0 SLVT 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        switch -glob -- [$master getType] {
            BLOCK { dict incr counts macros; continue }
            CORE_WELLTAP - CORE_SPACER - ENDCAP* { dict incr counts physical; continue }
        }
        incr total
        if {[regexp {^(DFF|SDF)} $name]} { dict incr counts flops }
        if {[string match ICG* $name]} { dict incr counts clock_gates }
        if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
        switch -glob -- $name {
            *_ASAP7_75t_SL { dict incr flavors SLVT }
            *_ASAP7_75t_L { dict incr flavors LVT }
            *_ASAP7_75t_R { dict incr flavors RVT }
        }
    }
    puts "$title: $total cells, [dict get $counts flops] flops, [dict get $counts clock_gates] clock gates,\
[dict get $counts buffers] buffers, [dict get $counts macros] macros,\
[dict get $counts physical] taps and fill"
    dict for {flavor count} $flavors {
        puts [format "  %-4s %6d cells %5.1f%%" $flavor $count [expr {100.0 * $count / max($total, 1)}]]
    }
}
