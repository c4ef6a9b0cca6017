# Output registers and input buffers beside the outer rows' SRAM pins, ahead of scan stitching
source flow/setup.tcl
load_stage $build/5_1_global.odb

# The outer rows' pins reach the band only along the channel and up a column gap, some 500 um of wire that
# the placement estimate draws straight across the inner row. The read data has about 1.2 ns left
# after the macro's 6.8 ns access at the slow corner, so each output register and the gates of its
# test-mode mux move from the band into the channel beside their pin, and the long run starts at
# the register. Each input net gets one buffer beside its pins on the macro, so the macro pin sees a
# short stub and the long run hangs on a cell that repair can size. The stubs are kept from repair,
# which would otherwise take the buffers out again.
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

proc is_register {inst} {
    return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

# The output register behind a macro output pin and the single-fanout gates in front of it
proc register_cone {net} {
    set cells {}
    for {set depth 0} {$depth < 8} {incr depth} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
        }
        if {[llength $loads] != 1} { return {} }
        set cell [lindex $loads 0]
        if {[[$cell getMaster] isBlock]} { return {} }
        lappend cells $cell
        if {[is_register $cell]} { return $cells }
        set outputs [lmap iterm [$cell getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} { return {} }
        set net [[lindex $outputs 0] getNet]
    }
    return {}
}

set pin_buffers 0
set moved_registers 0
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
            set cone [register_cone $net]
            if {![llength $cone]} { error "no output register found behind [$inst getName]/$name" }
            set y [expr {$edge + $direction * ($standoff + ($tier % 6) * 1.5 * $row_height)}]
            incr tier
            foreach cell $cone {
                $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            }
            incr moved_registers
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
puts "SRAM output registers moved beside their pins: $moved_registers, input pin buffers: $pin_buffers"
foreach net $stub_nets {
    set_dont_touch [sta::find_net [$net getName]]
}

write_db $build/5_1_sram.odb
