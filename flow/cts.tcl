# Clock trees, SRAM clock lead, axi_clk balance and timing repair at both corners
source flow/setup.tcl
source flow/liberty.tcl

# Slow and fast corners, SRAM views in both. The kit's fast SRAM view is characterized at -55 C.
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $::env(MACROS) {
    read_liberty -corner slow [macro_liberty $macro]
    read_liberty -corner fast [corrected_liberty $macro _fast_1p32V_m55C.lib]
}
read_db $::env(CTS_INPUT)

set sdc flow/sdc/flow.sdc
read_sdc $sdc
set_layer_resistance
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
estimate_parasitics -placement

# Tie cells
# Synthesis leaves one tie cell for every constant, and the tie-high behind the unused reset pins
# drives some 14,000 flops across the whole core. Give each load a tie cell of its own.
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO

# SRAM clock pins off the tree, functional and BIST alike
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend srams [list $inst [[[$inst findITerm A_CLK] getNet] getName]]
    foreach pin {A_CLK A_BIST_CLK} { [$inst findITerm $pin] disconnect }
}

# Trees for core_clk, axi_clk and jtag_tck. Liberty's fanout limit of 8 applies to clock nets too.
# No buf_2 in the tree: the clean run of bc47aa7 had 17 register clock pins over 150 ps of slew at
# the typical corner, behind leaf buffers driving their cluster's wire.
set_wire_rc -clock -layer Metal4
clock_tree_synthesis \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -root_buf sg13g2_buf_16 \
    -sink_clustering_buffer sg13g2_buf_4 \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER_UM) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE_UM) \
    -apply_ndr none \
    -balance_levels \
    -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Leaf buffers over the fanout limit or spread too wide
# The tree builder leaves a gated clock with up to 16 registers on one root buffer: 8 clock-gate roots
# in the PEs, the divider and the loader queues drove 16 pins each on the partial sign-off of 68c4434
# against Liberty's limit of 8. It also gave the MBIST datapath's gated clock, whose registers sit by
# the SRAMs across the core, a leaf of 8 registers over 2,500 um, whose far pins saw 709 ps of slew at
# the typical corner against 150. Each such buffer gets copies of itself on the same input net, one
# for each group of at most 8 loads within the given reach of the group's first, placed at its centre,
# so no level is added to the tree.
proc clock_load_groups {loads limit reach} {
    set groups {}
    while {[llength $loads]} {
        # The seed is the load furthest to the lower left; its group is its nearest loads within reach
        set seed [lindex [lsort -command [list apply {{a b} {
            lassign [[$a getInst] getLocation] ax ay
            lassign [[$b getInst] getLocation] bx by
            expr {($ax + $ay) - ($bx + $by)}
        }}] $loads] 0]
        lassign [[$seed getInst] getLocation] sx sy
        set near {}
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {abs($x - $sx) + abs($y - $sy)}]
            if {$distance <= $reach} { lappend near [list $distance $iterm] }
        }
        set group [lmap entry [lrange [lsort -integer -index 0 $near] 0 [expr {$limit - 1}]] { lindex $entry 1 }]
        lappend groups $group
        set loads [lmap iterm $loads { if {$iterm in $group} continue; set iterm }]
    }
    return $groups
}
proc split_clock_leaves {limit reach_um} {
    set reach [expr {round($reach_um * [$::block getDbUnitsPerMicron])}]
    set copies 0
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set loads {}
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; continue }
            lappend loads $iterm
            if {[regexp {^sg13g2_s?d[fl]} [[[$iterm getInst] getMaster] getName]]} { set leaf 1 }
        }
        if {$driver eq ""} continue
        # Wide: the loads span more than twice the reach, which no group made here can do again
        set xs [lmap iterm $loads { lindex [[$iterm getInst] getLocation] 0 }]
        set ys [lmap iterm $loads { lindex [[$iterm getInst] getLocation] 1 }]
        set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set wide [expr {$leaf && ($spread_x > 2 * $reach || $spread_y > 2 * $reach)}]
        if {[llength $loads] <= $limit && !$wide} continue
        set cell [$driver getInst]
        set master [$cell getMaster]
        if {![string match sg13g2_buf_* [$master getName]]} continue
        set groups [clock_load_groups $loads $limit $reach]
        if {[llength $groups] < 2} continue
        set input [[$cell findITerm A] getNet]
        set index 0
        foreach group $groups {
            if {[incr index] == 1} {
                set target $net
                set target_cell $cell
            } else {
                set target_cell [odb::dbInst_create $::block $master "[$cell getName]_split$index"]
                set target [odb::dbNet_create $::block "[$net getName]_split$index"]
                $target setSigType CLOCK
                [$target_cell findITerm A] connect $input
                [$target_cell findITerm X] connect $target
                incr copies
            }
            set sx 0
            set sy 0
            foreach iterm $group {
                lassign [[$iterm getInst] getLocation] x y
                incr sx $x
                incr sy $y
                if {$target ne $net} {
                    $iterm disconnect
                    $iterm connect $target
                }
            }
            $target_cell setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
            $target_cell setPlacementStatus PLACED
        }
        puts "[$net getName]: [llength $loads] loads over [format %.0f [expr {$spread_x / 1000.0}]] x [format %.0f [expr {$spread_y / 1000.0}]] um, [llength $groups] buffers"
    }
    return $copies
}
# A copy joins its original's input net, which can then be over the limit in turn: on the first run
# with this step two parents drove 12 and 9 buffers. So the step repeats until nothing is split.
for {set pass 1} {$pass <= 10} {incr pass} {
    set copies [split_clock_leaves 8 $::env(CTS_LEAF_REACH_UM)]
    puts "clock leaf buffer copies, pass $pass: $copies"
    if {$copies == 0} break
}
if {$copies != 0} { error "clock buffers still over the fanout limit after 10 passes" }
estimate_parasitics -placement

# Mean arrival at the register clock pins, at the slow corner, in ns
proc mean_latency {latencies clock {around {}}} {
    set total 0.0
    set count 0
    dict for {pin corners} [dict get $latencies $clock] {
        if {[dict size $around] && ![dict exists $around [string map {\\ {}} [get_full_name [$pin instance]]]]} continue
        set total [expr {$total + [dict get $corners slow]}]
        incr count
    }
    if {$count == 0} { return "" }
    return [expr {1e9 * $total / $count}]
}

# Arrival of the rising clock edge at one pin, at the slow corner, in ns
proc pin_arrival {pin clock} {
    set vertex [lindex [[sta::find_pin $pin] vertices] 0]
    set found [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $found $clock slow]} { return "" }
    return [expr {1e9 * [dict get $found $clock slow]}]
}

# SRAM clocks ahead of the flops around them
# Each SRAM gets a clock buffer of its own, beside the nearby tree buffer whose arrival plus the new
# buffer's delay comes closest to the mean of the flops near the pin edge, less the lead. The lead
# covers most of the SRAM input hold and adds the same to the output path. Hung on the tree net
# directly, the SRAM's wire of up to 600 um slowed every leaf on that net: on one global route the
# SRAM clock pins reached 0.90 ns of slew and the leaf buffers beside them 0.96 ns.
set lead $::env(SRAM_CLOCK_LEAD_NS)
set sram_clock_buffer sg13g2_buf_8
set sram_clock_buffer_delay 0.2
set reach [expr {round($::env(SRAM_CLOCK_REACH_UM) * [$block getDbUnitsPerMicron])}]
# Only buffers between a clock port and its first clock gate qualify, so the SRAMs stay ungated
proc ungated_root {cell} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} { return "" }
        set input [$cell findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set cell $driver
    }
    return ""
}

set tree_outputs {}
foreach cell [$block getInsts] {
    if {![string match clkbuf* [$cell getName]]} continue
    set root [ungated_root $cell]
    if {$root eq ""} continue
    foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend tree_outputs [list $iterm $root] }
    }
}
# Flops within reach of an SRAM's pin edge
proc neighbour_registers {inst reach} {
    set box [$inst getBBox]
    set edge [expr {[$inst getOrient] eq "MX" ? [$box yMax] : [$box yMin]}]
    set found {}
    foreach cell [$::block getInsts] {
        if {![regexp {^sg13g2_s?df} [[$cell getMaster] getName]]} continue
        lassign [$cell getLocation] x y
        set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
        if {$dx + abs($y - $edge) > $reach} continue
        dict set found [string map {\\ {}} [$cell getName]] 1
    }
    return $found
}

set latencies [::clock_arrival::latencies]
set sram_count 0
foreach entry $srams {
    lassign $entry inst original
    set name [$inst getName]
    set clock [expr {[string match *jtag* $original] ? "jtag_tck" : "core_clk"}]
    set around [neighbour_registers $inst $reach]
    if {[mean_latency $latencies $clock $around] eq ""} {
        error "no registers with a $clock latency found next to $name ([dict size $around] flops)"
    }
    set target [expr {[mean_latency $latencies $clock $around] - $lead}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[$inst getOrient] eq "MX" ? [$box yMax] : [$box yMin]}]
    set best ""
    set best_error 1e9
    foreach candidate $tree_outputs {
        lassign $candidate iterm root
        if {$root ne $clock} continue
        lassign [[$iterm getInst] getLocation] px py
        # Tree buffers are searched twice as far as the flops, since few ungated ones sit near a channel
        if {abs($px - $x) + abs($py - $y) > 2 * $reach} continue
        # The new buffer joins the net, which must stay within the fanout limit of 8
        if {[llength [[$iterm getNet] getITerms]] > 8} continue
        set arrival [pin_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $clock]
        if {$arrival eq ""} continue
        set error [expr {abs($arrival + $sram_clock_buffer_delay - $target)}]
        if {$error < $best_error} {
            set best $iterm
            set best_error $error
        }
    }
    if {$best eq ""} { error "no clock tree net within reach of $name" }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] sram_clock_buffer_[incr sram_count]]
    $buffer setLocation {*}[[$best getInst] getLocation]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block sram_clock_[set sram_count]]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$best getNet]
    [$buffer findITerm X] connect $net
    foreach pin {A_CLK A_BIST_CLK} { [$inst findITerm $pin] connect $net }
    puts [format "%-28s behind %-36s target %.3f ns, off by %.3f ns" $name [[$best getNet] getName] $target $best_error]
}
estimate_parasitics -placement

# axi_clk to the mean insertion delay of core_clk
# The AXI tree has under a hundred sinks and comes out some 3 ns shorter than the core tree, so delay
# cells go in at its root until the two means are within half a delay cell.
set axi_root [get_nets axi_clk]
for {set step 0} {$step < 20} {incr step} {
    set latencies [::clock_arrival::latencies]
    set shortfall [expr {[mean_latency $latencies core_clk] - [mean_latency $latencies axi_clk]}]
    puts [format "axi_clk mean latency %.3f ns below core_clk" $shortfall]
    if {$shortfall < $::env(AXI_BALANCE_STEP_NS) / 2.0} break
    set loads [get_pins -of_objects $axi_root -filter "direction == input"]
    insert_buffer -buffer_cell $::env(AXI_BALANCE_CELL) -net [get_full_name $axi_root] -load_pins $loads \
        -buffer_name axi_balance_$step -net_name axi_balance_net
    estimate_parasitics -placement
}

# Port budgets against the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock report before repair
set reports $::env(BUILD)/reports
file mkdir $reports
report_clock_skew -setup -digits 3 > $reports/cts_skew.rpt
report_clock_skew -hold -digits 3 >> $reports/cts_skew.rpt
report_clock_latency -digits 3 > $reports/cts_latency.rpt
set latencies [::clock_arrival::latencies]
foreach clock {core_clk axi_clk jtag_tck} {
    puts [format "%s mean register latency %.3f ns" $clock [mean_latency $latencies $clock]]
}

# Slew, capacitance and fanout on the data nets around the built tree, ahead of timing repair
repair_design
estimate_parasitics -placement

# Timing repair at both corners
set area_before [rsz::design_area]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_NS) -max_passes $::env(CTS_SETUP_PASSES) -repair_tns 0
set area_setup [rsz::design_area]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -max_buffer_percent 10
set hold_area [expr {[rsz::design_area] - $area_setup}]
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement
estimate_parasitics -placement

set hold_buffers [llength [get_cells -quiet hold*]]
set cell_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
}
puts [format "hold buffers %d, %.0f um2, %.2f%% of %.0f um2 cell area" $hold_buffers [expr {$hold_area * 1e12}] \
    [expr {100.0 * $hold_area * 1e12 / $cell_area}] $cell_area]
puts [format "setup repair added %.0f um2" [expr {($area_setup - $area_before) * 1e12}]]

report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_clock_skew -setup -digits 3 >> $reports/cts_skew.rpt
report_clock_skew -hold -digits 3 >> $reports/cts_skew.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/cts_hold.rpt
report_checks -path_delay max -group_path_count 20 -digits 3 > $reports/cts_setup.rpt

write_db $::env(BUILD)/6_cts.odb
