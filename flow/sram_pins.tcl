# Buffers beside the outer rows' SRAM pins
source flow/setup.tcl
load_stage $build/5_1_global.odb

# The outer rows' pins reach the band only along the channel and up a column gap, some 500 um of
# wire that the placement estimate draws straight across the inner row. Each output pin gets a
# buffer of its own and each input net one buffer for its pins on that macro, placed in the channel
# just off the pin edge, so the macro pin sees a short stub and the long run hangs on a cell that
# repair can size. The stubs are kept from repair, which would otherwise take the buffers out again.
# Moving the output registers themselves into the channel was tried: their clock, scan-enable and
# test-mode nets had to enter the channel past the macros, and global routing overflowed there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set standoff [expr {$::env(MACRO_HALO_UM) + $row_height}]

proc constant_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

set pin_buffers 0
set stub_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp {^u_(cs|tb|pm)[23]\.} [$inst getName]]} continue
    set box [$inst getBBox]
    set direction [expr {[$inst getOrient] eq "MX" ? 1 : -1}]
    set edge [expr {([$inst getOrient] eq "MX" ? [$box yMax] : [$box yMin]) / double($dbu)}]
    set inputs {}
    set tier 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set name [[$iterm getMTerm] getName]
        if {$net eq "NULL" || [$net isSpecial] || [string match *CLK $name] || [constant_net $net]} continue
        set x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2.0 / $dbu}]
        if {[$iterm isOutputSignal]} {
            set y [expr {$edge + $direction * ($standoff + ($tier % 6) * 1.5 * $row_height)}]
            incr tier
            insert_buffer -net [sta::find_net [$net getName]] -buffer_cell sg13g2_buf_4 -location [list $x $y] \
                -buffer_name sram_pin_buffer -net_name sram_pin_stub
            lappend stub_nets [$iterm getNet]
            incr pin_buffers
        } else {
            dict lappend inputs [$net getName] [list $iterm $x]
        }
    }
    dict for {net_name pins} $inputs {
        set xs [lmap pin $pins {lindex $pin 1}]
        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
        set y [expr {$edge + $direction * ($standoff + ($tier % 6) * 1.5 * $row_height)}]
        incr tier
        set loads [lmap pin $pins {sta::find_pin "[$inst getName]/[[[lindex $pin 0] getMTerm] getName]"}]
        insert_buffer -load_pins $loads -buffer_cell sg13g2_buf_2 -location [list $x $y] \
            -buffer_name sram_pin_buffer -net_name sram_pin_stub
        lappend stub_nets [[lindex $pins 0 0] getNet]
        incr pin_buffers
    }
}
puts "SRAM pin buffers: $pin_buffers"
foreach net $stub_nets {
    set_dont_touch [sta::find_net [$net getName]]
}

write_db $build/5_1_sram.odb
