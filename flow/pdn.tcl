# Power grid: Metal1 rails, Metal5 straps, TopMetal1 stripes, SRAM macro grids and six supply taps a rail
source flow/setup.tcl
load_stage $build/3_scan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
set stripe_width $::env(STRIPE_WIDTH_UM)
set stripe_pitch $::env(STRIPE_PITCH_UM)
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $stripe_width -pitch $stripe_pitch \
    -spacing [expr {$stripe_pitch / 2.0 - $stripe_width}] -offset [expr {$stripe_pitch / 4.0}]
# The rail stacks are capped at a few cuts across the stripe. Full-width stacks under 20 um stripes
# took 63% of the vertical tracks on Metal2 and Metal4.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $::env(RAIL_VIA_COLUMNS)

# SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4. The 36 um pitch puts a VDD strap over the
# periphery's VDD! pins (the lowest 39 um of the macro) in either row orientation.
define_pdn_grid -name sram -macro -cells $::env(MACROS) -halo {2 2 2 2} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $::env(SRAM_STRAP_WIDTH_UM) -pitch 36 -offset 8
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Metal5 straps over the cells
# pdngen cannot build these itself. Its Metal1 to TopMetal1 via stacks pass through Metal5, so a strap
# that crosses a rail of the other net cuts that rail off, and the channel repair that follows never
# ends. We draw the straps here instead, each centred on a rail of its own net and narrow enough to
# clear the stacks of the rails beside it, and let a second pdngen pass add the vias to TopMetal1.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set metal1 [$tech findLayer Metal1]
set metal5 [$tech findLayer Metal5]
set core [$block getCoreArea]
set strap_width [expr {round($::env(STRAP_WIDTH_UM) * $dbu)}]
set strap_pitch [expr {round($::env(STRAP_PITCH_UM) * $dbu)}]
set clearance [expr {round(4.0 * $dbu)}]

proc rail_centres {net} {
    set centres {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $::metal1 || [$wire getDX] < [$wire getDY]} continue
            lappend centres [expr {([$wire yMin] + [$wire yMax]) / 2}]
        }
    }
    return [lsort -integer -unique $centres]
}

# Metal5 already drawn: every macro grid's straps and their via pads. A grid's straps run on past its
# macro to the far edge of the nearest TopMetal1 stripe of their net, so keeping clear of the macro
# boxes alone let straps of the two nets touch beside every column (a VDD-VSS short in LVS).
proc metal5_boxes {} {
    set boxes {}
    foreach name {VDD VSS} {
        foreach swire [[$::block findNet $name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} {
                    set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
                    if {[$via getBottomLayer] ne $::metal5 && [$via getTopLayer] ne $::metal5} continue
                } elseif {[$wire getTechLayer] ne $::metal5} {
                    continue
                }
                lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax] $name]
            }
        }
    }
    return $boxes
}
# A strap keeps clear of the macros and of the other net's macro-grid straps. The rail via stacks of
# the other net need no test, since each strap sits on a rail of its own net.
proc obstacles_for {name} {
    set found {}
    foreach box [metal5_boxes] {
        lassign $box x0 y0 x1 y1 net
        if {$net ne $name && $x1 - $x0 > $y1 - $y0 && $x1 - $x0 > 50 * $::dbu} {
            lappend found [list $x0 [expr {$y0 - $::spacing}] $x1 [expr {$y1 + $::spacing}]]
        }
    }
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend found [list [$box xMin] [expr {[$box yMin] - $::clearance}] [$box xMax] [expr {[$box yMax] + $::clearance}]]
    }
    return $found
}
set spacing [expr {round(1.0 * $dbu)}]

# Spans of the core between y0 and y1 that keep clear of the given boxes by the clearance in x
proc free_spans {y0 y1 obstacles} {
    set spans [list [list [$::core xMin] [$::core xMax]]]
    foreach obstacle $obstacles {
        lassign $obstacle x0 low_y x1 high_y
        if {$high_y <= $y0 || $low_y >= $y1} continue
        set x0 [expr {$x0 - $::clearance}]
        set x1 [expr {$x1 + $::clearance}]
        set kept {}
        foreach span $spans {
            lassign $span low high
            if {$x1 <= $low || $x0 >= $high} {
                lappend kept $span
                continue
            }
            if {$x0 > $low} { lappend kept [list $low $x0] }
            if {$x1 < $high} { lappend kept [list $x1 $high] }
        }
        set spans $kept
    }
    return $spans
}

# VSS straps sit half a pitch above the VDD straps, an odd number of rows, so each lands on a VSS rail
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set first [lindex [rail_centres $vdd] 0]
set straps 0
foreach {net shift} [list $vdd 0 $vss [expr {$strap_pitch / 2}]] {
    set obstacles [obstacles_for [$net getName]]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach y [rail_centres $net] {
        set phase [expr {($y - $first - $shift) % $strap_pitch}]
        if {$phase > $dbu && $phase < $strap_pitch - $dbu} continue
        set y0 [expr {$y - $strap_width / 2}]
        set y1 [expr {$y + $strap_width / 2}]
        foreach span [free_spans $y0 $y1 $obstacles] {
            lassign $span x0 x1
            if {$x1 - $x0 < 20 * $dbu} continue
            odb::dbSBox_create $swire $metal5 $x0 $y0 $x1 $y1 STRIPE
            incr straps
        }
    }
}
puts "Metal5 straps: $straps"

pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name straps -existing
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}
pdngen

# Stacked TopVia1 arrays
# Where a macro grid's strap crosses a TopMetal1 stripe over a Metal1 rail of its own net, the rail's
# via stack and the strap's via each put a TopVia1 array there. The two arrays overlap in part, and
# their cuts broke TV1.a and TV1.b at sign-off (904 markers beside the SRAM columns). The smaller
# array, the rail stack's top, goes: its Metal5 overlaps the strap's, whose array joins Metal5 to
# TopMetal1 there, and the rail has a stack at every other stripe it crosses. An overlap still left
# after that stops the stage.
proc topvia_arrays {name} {
    set vias {}
    foreach swire [[$::block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} continue
            set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
            if {[$via getBottomLayer] ne $::metal5} continue
            lappend vias [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax] $wire]
        }
    }
    return [lsort -integer -index 0 $vias]
}
proc overlapping_topvias {name} {
    set vias [topvia_arrays $name]
    set pairs {}
    for {set i 0} {$i < [llength $vias]} {incr i} {
        lassign [lindex $vias $i] ax0 ay0 ax1 ay1
        for {set j [expr {$i + 1}]} {$j < [llength $vias]} {incr j} {
            lassign [lindex $vias $j] bx0 by0 bx1 by1
            if {$bx0 >= $ax1} break
            if {$ay0 < $by1 && $by0 < $ay1} { lappend pairs [list [lindex $vias $i] [lindex $vias $j]] }
        }
    }
    return $pairs
}
set removed 0
foreach name {VDD VSS} {
    set doomed {}
    foreach pair [overlapping_topvias $name] {
        lassign [lsort -real -index 5 [lmap via $pair {
            lassign $via x0 y0 x1 y1 wire
            list $x0 $y0 $x1 $y1 $wire [expr {double($x1 - $x0) * ($y1 - $y0)}]
        }]] small large
        lassign $small sx0 sy0 sx1 sy1 swire
        dict set doomed $swire 1
    }
    foreach wire [dict keys $doomed] {
        odb::dbSBox_destroy $wire
        incr removed
    }
    set left [llength [overlapping_topvias $name]]
    if {$left} { error "$left overlapping TopVia1 arrays of $name left" }
}
puts "TopVia1 arrays that overlapped larger ones, removed: $removed"

# No Metal5 shape of one supply may touch one of the other, since check_power_grid only follows
# each net's own connections
proc supply_overlaps {} {
    set rows {}
    foreach box [metal5_boxes] {
        lassign $box x0 y0 x1 y1 net
        for {set row [expr {$y0 / 50000}]} {$row <= $y1 / 50000} {incr row} { dict lappend rows $row $box }
    }
    set found 0
    dict for {row boxes} $rows {
        set vdd [lsearch -all -inline -index 4 $boxes VDD]
        set vss [lsearch -all -inline -index 4 $boxes VSS]
        foreach a $vdd {
            lassign $a ax0 ay0 ax1 ay1
            foreach b $vss {
                lassign $b bx0 by0 bx1 by1
                if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
                    if {$found < 5} { puts "Metal5 VDD $a touches VSS $b" }
                    incr found
                }
            }
        }
    }
    return $found
}
set overlaps [supply_overlaps]
if {$overlaps} { error "$overlaps Metal5 shapes of VDD touch shapes of VSS" }

# Supply pins: three taps on the north edge and three on the south edge for each rail, on the
# TopMetal1 stripe nearest each sixth of the width
set layer [[ord::get_db_tech] findLayer TopMetal1]
set core [$block getCoreArea]
set taps $::env(SUPPLY_TAPS_PER_EDGE)
set tap_depth [expr {round(10.0 * [$block getDbUnitsPerMicron])}]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set stripes {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] eq $layer && [$wire yMax] >= [$core yMax] - $tap_depth && [$wire yMin] <= [$core yMin] + $tap_depth} {
                lappend stripes [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]]
            }
        }
    }
    if {![llength $stripes]} { error "no TopMetal1 stripe of $name spans the core" }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $name] }
    $bterm setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
    $net setSpecial
    for {set tap 0} {$tap < $taps} {incr tap} {
        set target [expr {[$core xMin] + ([$core dx] * (2 * $tap + 1)) / (2 * $taps)}]
        set nearest [lindex [lsort -integer -index 0 [lmap stripe $stripes {
            list [expr {abs(([lindex $stripe 0] + [lindex $stripe 1]) / 2 - $target)}] {*}$stripe
        }]] 0]
        lassign $nearest distance x0 x1 bottom top
        foreach {y0 y1} [list [expr {$top - $tap_depth}] $top $bottom [expr {$bottom + $tap_depth}]] {
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
            $pin setPlacementStatus FIRM
        }
    }
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/4_pdn.odb
