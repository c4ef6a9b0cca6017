# Timing ECO on the routed database: repair against extracted parasitics at both corners, then
# legalize and route only what changed
source flow/setup.tcl
source flow/liberty.tcl
set reports $build/reports
file mkdir $reports
set output $::env(ECO_OUTPUT)
set eco_name [file rootname [file tail $output]]

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $::env(MACROS) {
    read_liberty -corner slow [macro_liberty $macro]
    read_liberty -corner fast [corrected_liberty $macro _fast_1p32V_m55C.lib]
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set_layer_resistance
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set ::clock_tree_built 1
read_sdc flow/sdc/flow.sdc
set_propagated_clock [all_clocks]

# The timer's figures are in seconds
proc slack_summary {label} {
    set ns {value {format %.3f [expr {1e9 * $value}]}}
    puts "$label: setup [apply $ns [sta::worst_slack_cmd max]] ns, TNS [apply $ns [sta::total_negative_slack_cmd max]] ns,\
          hold [apply $ns [sta::worst_slack_cmd min]] ns, TNS [apply $ns [sta::total_negative_slack_cmd min]] ns"
}

# Each instance's master and place, and each net's pins, so that every net whose pins changed or
# whose cells were resized or moved is rerouted
proc instance_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc snapshot {} {
    set instances {}
    foreach inst [$::block getInsts] { dict set instances [$inst getName] [instance_state $inst] }
    set nets {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $instances $nets]
}

# SRAM pins still near their Liberty limits
# repair_design leaves some SRAM nets over their limits: on the release 1.0 run, inner-row A_DOUT
# nets with one load 300 um away (90.7 fF against 64), which it reports repaired, and a buf_1 that it
# made to drive six A_BIST_DIN pins and two distant buffers (0.879 ns against 0.595). Such a net gets
# a buffer just off the macro's pin edge, as flow/sram_pins.tcl gives the outer rows before placement:
# one after an output pin, or one for the macro's own input pins on the net. The stub is kept from
# repair, which would otherwise take the buffer out again.
proc macro_pin_limits {liberty} {
    set file [open $liberty]
    set text [read $file]
    close $file
    if {![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)} $text]} {
        error "$liberty: capacitance unit is not 1 pF"
    }
    set limits {}
    set name ""
    foreach line [split $text \n] {
        if {[regexp {^\s*(?:bus|pin)\s*\(\s*"?([A-Za-z_0-9]+)"?\s*\)} $line -> group]} { set name $group }
        if {$name ne "" && [regexp {^\s*max_transition\s*:\s*"?([0-9.eE+-]+)"?} $line -> value]} {
            dict set limits $name transition $value
        }
        if {$name ne "" && [regexp {^\s*max_capacitance\s*:\s*"?([0-9.eE+-]+)"?} $line -> value]} {
            dict set limits $name capacitance [expr {$value * 1e-12}]
        }
    }
    return $limits
}
set sram_limits {}
foreach macro $::env(MACROS) { dict set sram_limits $macro [macro_pin_limits [macro_liberty $macro]] }
set sram_stubs {}

proc constant_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

proc buffer_sram_pins {} {
    set dbu [$::block getDbUnitsPerMicron]
    set row_height [expr {[[[lindex [$::block getRows] 0] getSite] getHeight] / double($dbu)}]
    set standoff [expr {$::env(MACRO_HALO_UM) + $row_height}]
    set keep [expr {1.0 - $::env(ECO_ELECTRICAL_MARGIN) / 100.0}]
    set scene [sta::find_scene slow]
    set outputs 0
    set inputs 0
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $::sram_limits $master]} continue
        set limits [dict get $::sram_limits $master]
        set box [$inst getBBox]
        set direction [expr {[$inst getOrient] eq "MX" ? 1 : -1}]
        set edge [expr {([$inst getOrient] eq "MX" ? [$box yMax] : [$box yMin]) / double($dbu)}]
        set y [expr {$edge + $direction * $standoff}]
        set loads {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set name [[$iterm getMTerm] getName]
            if {$net eq "NULL" || [$net isSpecial] || [string match *CLK $name] || [constant_net $net]} continue
            set group [regsub {\[\d+\]$} $name ""]
            set pin [sta::find_pin "[$inst getName]/$name"]
            set x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2.0 / $dbu}]
            if {[$iterm isOutputSignal]} {
                if {![dict exists $limits $group capacitance]} continue
                set load [sta::Net_capacitance [sta::find_net [$net getName]] $scene max]
                if {$load <= $keep * [dict get $limits $group capacitance]} continue
                insert_buffer -net [sta::find_net [$net getName]] -buffer_cell sg13g2_buf_4 -location [list $x $y] \
                    -buffer_name sram_eco_buffer -net_name sram_eco_stub
                lappend ::sram_stubs [[$iterm getNet] getName]
                incr outputs
            } else {
                if {![dict exists $limits $group transition]} continue
                if {[get_property $pin slew_max] <= $keep * [dict get $limits $group transition]} continue
                dict lappend loads [$net getName] [list $pin $x]
            }
        }
        dict for {net_name pins} $loads {
            set xs [lmap pin $pins {lindex $pin 1}]
            set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
            # every pin of this macro on the net, not only the slow ones
            set terms {}
            foreach iterm [[$::block findNet $net_name] getITerms] {
                if {[$iterm getInst] eq $inst} { lappend terms [[$iterm getMTerm] getName] }
            }
            set load_pins [lmap term $terms {sta::find_pin "[$inst getName]/$term"}]
            insert_buffer -load_pins $load_pins -buffer_cell sg13g2_buf_4 -location [list $x $y] \
                -buffer_name sram_eco_buffer -net_name sram_eco_stub
            lappend ::sram_stubs [[[$inst findITerm [lindex $terms 0]] getNet] getName]
            incr inputs
        }
    }
    puts "SRAM pin buffers: $outputs after outputs, $inputs before inputs"
    foreach name $::sram_stubs { set_dont_touch [sta::find_net $name] }
}

# Useful skew for the last setup misses
# The band cell registers behind their score gates are clocked up to 0.7 ns before the free-running
# select registers that feed them (release 1.0: 3.44 against 4.17 ns at the slow corner), since the
# tree builder balances gated branches only coarsely, and every setup miss of that run ended on such a
# register, most with 0.47 ns or more to spare on their own outputs. Each leaf net's registers under
# the setup margin get clock buffers in series, one at a time, while their outputs keep more slack
# than their inputs by two buffer delays (0.11 to 0.12 ns each for a buf_4 on a small leaf at the slow
# corner), so a buffer always raises the worse of the two. A register whose outputs limit it makes
# the endpoints behind them the worse ones, so the step repeats. The hold repair below takes up what
# the later clocks cost.
set skew_buffer_limit 6
set skew_step_ns 0.12
set skew_passes 4
proc worst_slack_of {pins} {
    set slack 1e9
    foreach pin $pins { set slack [expr {min($slack, [get_property $pin slack_max])}] }
    return $slack
}
# Registers that take a data input port or drive a data output port. Sign-off bounds their clock
# arrivals at every corner to 0.5 ns around each clock's mean over them (port_skew). Clock, reset, scan
# and test ports are not data ports.
proc port_registers {} {
    set inputs {}
    set outputs {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in {core_clk axi_clk jtag_tck core_rst_n axi_rst_n jtag_trst_n scan_en test_mode}
            || [string match scan_in* $name] || [string match scan_out* $name]} continue
        if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
    }
    set registers {}
    # keyed by database name, which escapes brackets
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        if {[sta::object_type $pin] ne "Pin"} continue
        dict set registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
    }
    # get_fanin -startpoints_only crashed in this session (signal 11 in Sta::findFaninPins), so the
    # output side walks the database back from each output port through combinational cells
    set front {}
    foreach port $outputs {
        set bterm [$::block findBTerm [get_full_name $port]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "port_registers: no net on output port [get_full_name $port]" }
        lappend front [$bterm getNet]
    }
    set seen {}
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set name [$inst getName]
                if {[dict exists $seen $name]} continue
                dict set seen $name 1
                if {[regexp {^sg13g2_(s?df|dl)} [[$inst getMaster] getName]]} {
                    dict set registers $name 1
                    continue
                }
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
                }
            }
        }
        set front $next
    }
    if {[dict size $registers] < 100} { error "port_registers found [dict size $registers] registers, fewer than the ports need" }
    return $registers
}

# The timer's name of a database instance, whose name escapes brackets
proc sta_name {name} { return [string map {"\\\[" "\[" "\\\]" "\]"} $name] }

# Each port register's clock pin, by clock. The TAP's registers are left out: TCK is independent of the
# core clocks, and half of its port registers take the falling edge.
set port_skew_clocks {core_clk axi_clk}
proc port_clock_pins {} {
    set pins {}
    foreach name [dict keys $::port_registers] {
        set inst [sta::find_instance [sta_name $name]]
        if {$inst eq "NULL" || $inst eq ""} { error "port_clock_pins: no instance $name" }
        foreach pin [get_pins -of_objects $inst] {
            if {![get_property $pin is_register_clock]} continue
            set clocks [get_property $pin clocks]
            if {![llength $clocks]} continue
            set clock [get_full_name [lindex $clocks 0]]
            if {$clock in $::port_skew_clocks} { dict lappend pins $clock $pin }
        }
    }
    return $pins
}
# Sign-off's mean is over all the clock's registers (on the clean run of 69997fb, 14,780 at 3.795 ns
# for core_clk, the figure of its port_skew line), and it measures without derates; the timer's
# arrivals here are late ones, so this step's figures read about 5% wider.
proc clock_means {} {
    set sums {}
    set counts {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set clocks [get_property $pin clocks]
        if {![llength $clocks]} continue
        set clock [get_full_name [lindex $clocks 0]]
        if {$clock ni $::port_skew_clocks} continue
        if {![dict exists $sums $clock]} { dict set sums $clock 0.0 }
        dict set sums $clock [expr {[dict get $sums $clock] + [get_property $pin arrival_max_rise]}]
        dict incr counts $clock
    }
    set means {}
    dict for {clock sum} $sums { dict set means $clock [expr {$sum / [dict get $counts $clock]}] }
    return $means
}
proc port_arrival_spread {label} {
    set means [clock_means]
    dict for {clock pins} [port_clock_pins] {
        set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
        set mean [dict get $means $clock]
        puts [format "$label: %s mean register clock arrival %.3f ns, its %d port registers %.3f to %.3f ns around it" $clock $mean [llength $pins] \
            [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}] [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]]
    }
}

# Late gated branches of port registers
# On the clean run of 69997fb, sign-off found four loader-queue registers 0.502 ns after the mean
# clock arrival of all the core_clk registers (at most 0.5). The loader queues' 192 entry registers
# are all port registers, and each queue's clock gate, a sg13g2_slgcp_1 (the kit's one size), drove
# 0.13 pF of tree wire and buffers with a slew of 0.82 ns and a delay of 0.65 ns at the slow corner,
# against the tree builder's estimate from placement. A port register later than its clock's mean by more
# than ECO_PORT_ARRIVAL_NS has its clock walked back through the tree's buffers to the first clock
# gate, and a gate whose output slew is over ECO_GATE_SLEW_NS gets a sg13g2_buf_16 beside it that
# drives its whole output net, so that the gate drives one short input.
proc clock_gate_of {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    for {set depth 0} {$depth < 40} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_s?lgcp_} $master]} { return $inst }
        if {![regexp {^sg13g2_(buf|inv)_} $master]} { return "" }
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}
proc buffer_late_port_gates {} {
    # the timer's properties are in ns
    set bound $::env(ECO_PORT_ARRIVAL_NS)
    set slew_limit $::env(ECO_GATE_SLEW_NS)
    set dbu [$::block getDbUnitsPerMicron]
    set gates {}
    set late 0
    set means [clock_means]
    dict for {clock pins} [port_clock_pins] {
        set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
        set mean [dict get $means $clock]
        foreach pin $pins arrival $arrivals {
            if {$arrival <= $mean + $bound} continue
            incr late
            set gate [clock_gate_of $pin]
            if {$gate ne ""} { dict lappend gates [$gate getName] $pin }
        }
    }
    set buffered 0
    set buffered_gates {}
    set latest {}
    dict for {name pins} $gates {
        dict set latest $name [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
    }
    dict for {name pins} $gates {
        set gate [$::block findInst $name]
        set output [$gate findITerm GCLK]
        set net [$output getNet]
        set slew [get_property [sta::find_pin "[sta_name $name]/GCLK"] slew_max]
        if {$slew <= $slew_limit} {
            puts [format "port clocks: gate %s slew %.3f ns, left as it is" $name $slew]
            continue
        }
        lassign [$gate getLocation] x y
        insert_buffer -net [sta::find_net [$net getName]] -buffer_cell sg13g2_buf_16 \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name port_clock_buffer -net_name port_clock_net
        lappend buffered_gates $name $pins $slew
        incr buffered
    }
    foreach {name pins slew} $buffered_gates {
        puts [format "port clocks: gate %s slew %.3f ns, buffered; its %d late port registers at %.3f ns at the latest, %.3f ns without wire on the new nets" \
            $name $slew [llength $pins] [dict get $latest $name] [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]]
    }
    puts "port clocks: $late port registers late by more than $::env(ECO_PORT_ARRIVAL_NS) ns, [dict size $gates] clock gates behind them, $buffered buffered"
}

proc skew_setup_captures {} {
    set margin $::env(ECO_SETUP_MARGIN_NS)
    set groups {}
    foreach data_pin [all_registers -edge_triggered -data_pins] {
        if {[get_property $data_pin slack_max] >= $margin} continue
        set inst [get_cells -of_objects $data_pin]
        # in the skew step, port registers keep their clocks (sign-off's port_skew)
        if {[info exists ::port_registers] && [dict exists $::port_registers [[sta::sta_to_db_inst $inst] getName]]} continue
        set clock_pin ""
        set outputs {}
        foreach pin [get_pins -of_objects $inst] {
            if {[get_property $pin is_register_clock]} { set clock_pin $pin }
            if {[get_property $pin direction] eq "output"} { lappend outputs $pin }
        }
        if {$clock_pin eq "" || ![llength $outputs]} continue
        dict lappend groups [get_full_name [get_nets -of_objects $clock_pin]] [list $clock_pin $data_pin $outputs]
    }
    set dbu [$::block getDbUnitsPerMicron]
    set buffers 0
    dict for {net registers} $groups {
        set clock_pins [lmap register $registers {lindex $register 0}]
        set data_pins [lmap register $registers {lindex $register 1}]
        set output_pins [concat {*}[lmap register $registers {lindex $register 2}]]
        lassign [[sta::sta_to_db_inst [get_cells -of_objects [lindex $clock_pins 0]]] getLocation] x y
        set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        set before [worst_slack_of $data_pins]
        set count 0
        while {[worst_slack_of $data_pins] < $margin && $count < $::skew_buffer_limit
               && [worst_slack_of $output_pins] > [worst_slack_of $data_pins] + 2 * $::skew_step_ns} {
            insert_buffer -load_pins $clock_pins -buffer_cell sg13g2_buf_4 -location $location \
                -buffer_name skew_buffer -net_name skew_net
            incr count
        }
        puts [format "skew: %d registers on %s, %d buffers, capture slack %.3f to %.3f ns, launch slack %.3f ns" \
            [llength $clock_pins] $net $count $before [worst_slack_of $data_pins] [worst_slack_of $output_pins]]
        incr buffers $count
    }
    puts "skew: $buffers clock buffers"
    return $buffers
}
proc skew_setup {} {
    for {set pass 1} {$pass <= $::skew_passes} {incr pass} {
        if {[skew_setup_captures] == 0} break
    }
}

remove_fillers
set before [snapshot]

global_route -start_incremental

# The repair step repairs slew, capacitance, setup and hold against the detailed routes. The skew
# step follows it on its extracted routes and only moves capture clocks and repairs hold: repair_design
# on an ECO's output stopped with RSZ-0074 on nets whose pins lie outside their stored global routes,
# so this step loads no global-route estimate, and its few new nets (short clock leaves and hold
# buffers) are timed without wire until sign-off extracts them.
if {$::env(ECO_STEP) eq "skew"} {
    read_spef -corner slow $::env(ECO_SPEF_SLOW)
    read_spef -corner fast $::env(ECO_SPEF_FAST)
    slack_summary "routed"
    # The repair step buffered the late gates; the routed figures are reported here
    set ::port_registers [port_registers]
    port_arrival_spread "port clocks, routed"
    skew_setup
    slack_summary "skew"
    # SRAM nets that rerouting took over the limits, from their extracted wires (u_pm0 A_DOUT[28] at
    # 64.21 fF against 64 on the release 1.0 routes after the repair step)
    buffer_sram_pins
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -max_buffer_percent 10
} else {
    # Parasitics
    # A net that the repairs below create or change loses its extracted parasitics. With nothing else
    # loaded the resizer timed such nets with no wire at all (EST-0027): on da36f40 it left buf_1 cells on
    # nets of 200 fF and more (a 600 um SRAM A_DIN net among them), and the repaired -0.355 ns read
    # -0.677 ns at sign-off. So the global routes' estimate comes first, which makes the resizer estimate
    # each changed net from its incremental global route, and the extraction then replaces the estimate on
    # every net that it holds. Layer capacitance takes the extraction's scale for each corner.
    set rc [open $platform/setRC.tcl]
    set rc_lines [split [read $rc] \n]
    close $rc
    set scaled 0
    foreach corner {slow fast} {
        set scale $::env(EXTRACTION_SCALE_[string toupper $corner])
        foreach line $rc_lines {
            if {[regexp {^\s*set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
                set_layer_rc -corner $corner -layer $layer -resistance $r -capacitance [expr {$scale * $c}]
                incr scaled
            }
        }
    }
    # Metal1 to Metal5 at both corners
    if {$scaled != 10} { error "setRC.tcl gave $scaled layer settings for two corners, not 10" }
    estimate_parasitics -global_routing
    slack_summary "global-route estimate"
    # Parasitics of the routed wires, extracted by flow/extract.tcl in a session of its own
    read_spef -corner slow $::env(ECO_SPEF_SLOW)
    read_spef -corner fast $::env(ECO_SPEF_FAST)
    slack_summary "routed"

    set ::port_registers [port_registers]
    port_arrival_spread "port clocks, routed"

    # Every move is allowed: buffer removal, pin swaps and cloning move pins between nets of cells that
    # otherwise stay as they were, and the comparison of each net's pins below finds those nets.
    # Slew and capacitance get a margin, since a changed net is timed from its global route and its
    # detailed route runs longer. Setup repair also removes and resizes buffers, so a second pass
    # follows it. On the routes of the 7d11842 run the two passes left setup at -0.306 ns (TNS -2.40)
    # against -0.596 ns (TNS -8.60) with one pass and no margin (own timing of both final databases,
    # which gave sign-off's figures for the second). Neither pass mends the inner-row SRAM A_DOUT pins
    # over capacitance: each reports them repaired, and their nets keep their one distant load. Why the
    # resizer leaves them was not found.
    repair_design -slew_margin $::env(ECO_ELECTRICAL_MARGIN) -cap_margin $::env(ECO_ELECTRICAL_MARGIN)
    buffer_sram_pins

    # Late gated branches of port registers, ahead of the timing repairs, so that they time the new
    # clocks. In this step a net that a buffer splits is estimated from its global route; in the skew
    # step, which has no estimate, the gate's side kept its extracted 0.13 pF on a trial and read 0.1 ns
    # later. insert_buffer needs the detailed placer set up by the repairs: ahead of repair_design it
    # stopped with signal 8 (Opendp::pointOffMacro), and a buffer made in the database instead
    # stopped repair_design with EST-0104 (inconsistent parasitics state).
    buffer_late_port_gates
    port_arrival_spread "port clocks, buffered"
    slack_summary "port clocks"

    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_NS) -max_passes $::env(ECO_SETUP_PASSES) -repair_tns 100
    slack_summary "setup repair"
    skew_setup
    repair_design -slew_margin $::env(ECO_ELECTRICAL_MARGIN) -cap_margin $::env(ECO_ELECTRICAL_MARGIN)
    buffer_sram_pins
    # The second electrical pass put setup back from +0.115 to below -0.3 ns on the routes of the release
    # 1.0 run (before hold repair), so setup is repaired once more
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_NS) -max_passes $::env(ECO_SETUP_PASSES) -repair_tns 100
    slack_summary "electrical and setup repair"
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -max_buffer_percent 10
}
slack_summary "repaired, before routing"

# New and resized cells go to legal places; the others stay put
lassign $before before_instances before_nets
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_instances $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $before_instances $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
}
# No padding: the routed cells abut, and check_placement would hold them to it
detailed_placement
foreach inst $kept { $inst setPlacementStatus PLACED }
check_placement

lassign [snapshot] after_instances after_nets
set touched {}
dict for {name state} $after_instances {
    if {[dict exists $before_instances $name] && [dict get $before_instances $name] eq $state} continue
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
dict for {name pins} $after_nets {
    if {[dict exists $before_nets $name] && [dict get $before_nets $name] eq $pins} continue
    dict set touched $name [$block findNet $name]
}
set removed 0
foreach name [dict keys $before_instances] {
    if {![dict exists $after_instances $name]} { incr removed }
}
puts "ECO: [expr {[dict size $after_instances] - [dict size $before_instances] + $removed}] cells added, $removed removed, [dict size $touched] nets to reroute"
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
proc route {reports} {
    detailed_route \
        -droute_end_iter $::env(DROUTE_END_ITERATION) \
        -output_drc $reports/${::eco_name}_drc.rpt \
        -verbose 1
}
route $reports

# Diodes beside the outer rows' SRAM pins
# With the pin channels hard blockages, repair_antennas could not put a diode near an outer-row SRAM
# input, and 32 of the 34 nets left after one ECO ended on such a pin. flow/place.tcl now makes them
# soft after global placement; this covers databases placed before that.
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { $blockage setSoft }
}

# Antennas: the changed nets, and what the detailed-routing stage left. The diodes' nets get new
# routes in the same way, since repair_antennas reroutes them.
for {set pass 1} {$pass <= $::env(ECO_ANTENNA_ROUNDS)} {incr pass} {
    set violations [check_antennas -report_file $reports/${::eco_name}_antenna_$pass.rpt]
    puts "antenna violations after the ECO's routing, round $pass: $violations"
    if {$violations == 0} break
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
    detailed_placement
    check_placement
    route $reports
}
# Gates that diodes did not mend
# On da36f40 one net kept a ratio of 229.7 against 200 at a buf_1 input through four rounds, each of
# which placed a diode that did not join the long Metal2 segment below the gate. A larger gate of the
# same function lowers the ratio by its gate area (0.181 um2 for buf_1, 0.315 for buf_4), so each
# gate still named in the report gets the cell of its family four times its drive, or the largest
# one, and only its nets are rerouted.
proc antenna_gates {report} {
    set file [open $report]
    set gates {}
    set pin ""
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*Pin:\s+(\S+)/\S+\s+\((\S+)\)} $line -> inst master]} { set pin [list $inst $master] }
        if {[string match *(VIOLATED)* $line] && $pin ne ""} { dict set gates {*}$pin }
    }
    close $file
    return $gates
}
proc larger_cell {master} {
    if {![regexp {^(.*)_(\d+)$} $master -> family drive]} { return "" }
    set best ""
    foreach size {4 8 16} {
        if {$size <= $drive || [[ord::get_db] findMaster ${family}_$size] eq "NULL"} continue
        if {$size >= 4 * $drive || $best eq ""} { set best ${family}_$size }
        if {$size >= 4 * $drive} break
    }
    return $best
}
set violations [check_antennas -report_file $reports/${eco_name}_antenna_gates.rpt]
if {$violations > 0} {
    global_route -start_incremental
    set resized {}
    dict for {name master} [antenna_gates $reports/${eco_name}_antenna_gates.rpt] {
        set inst [$block findInst $name]
        set larger [larger_cell $master]
        if {$inst eq "NULL" || $larger eq ""} {
            puts "antenna gate $name ($master): no larger cell of its family"
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster $larger]
        puts "antenna gate $name: $master to $larger"
        lappend resized $inst
    }
    set kept {}
    foreach inst [$block getInsts] {
        if {$inst ni $resized && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend kept $inst
        }
    }
    detailed_placement
    foreach inst $kept { $inst setPlacementStatus PLACED }
    check_placement
    foreach inst $resized {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
    }
    global_route -end_incremental
    route $reports
}

filler_placement $fillers
global_connect
set violations [check_antennas -report_file $reports/${eco_name}_antenna.rpt]
puts "antenna violations after the ECO: $violations"
report_design_area
write_db $output
