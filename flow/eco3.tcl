# ECO 3 on release 1.5's final database: the core's reset copies and the register file's crossing
# flops take the core reset two core_clk edges after the AXI slave does
# ECO3_STEP route: change the cells, place them, route their nets. ECO3_STEP final: fill, antenna
# check and the final database, netlists and LEF. The timing check between the two is flow/eco_timing.tcl.
source flow/setup.tcl
set step $::env(ECO3_STEP)
set reports $build/reports
file mkdir $reports
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set filler_prefix ECO3_FILLER_

read_db $::env(ECO3_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc is_filler {inst} {
    return [expr {[[$inst getMaster] getName] in $::fillers}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# Bit selects stand escaped in the database's names
proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [$::block findNet [string map {[ \\[ ] \\]} $name]] }
    if {$net eq "NULL"} { error "net $name is not in $::env(ECO3_INPUT)" }
    return $net
}

# A register by its name in the RTL: synthesis appends the kind of flop after a dollar sign, and the
# tie cells of a scan flop take the flop's name
proc find_register {name} {
    if {![info exists ::registers]} {
        foreach inst [$::block getInsts] {
            set full [$inst getName]
            set index [string first {$} $full]
            if {$index > 0 && [[$inst getMaster] isSequential]} { dict lappend ::registers [string map {\\ {}} [string range $full 0 [expr {$index - 1}]]] $inst }
        }
    }
    if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
        error "register $name is not in $::env(ECO3_INPUT) exactly once"
    }
    return [lindex [dict get $::registers $name] 0]
}

proc placement_state {} {
    set state {}
    foreach inst [$::block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

# Nearest legal place for a new cell
# Candidates are the sites of the rows near the target whose span holds only fill or nothing. The
# nearest one by Manhattan distance from the target wins, and then the one that takes out fewer
# filler cells. The filler cells under the winner are removed.
proc place_near {inst target_x target_y reach_x reach_y} {
    set width [[$inst getMaster] getWidth]
    set window [list [expr {$target_x - $reach_x}] [expr {$target_y - $reach_y}] \
        [expr {$target_x + $reach_x + $width}] [expr {$target_y + $reach_y}]]
    lassign $window window_x0 window_y0 window_x1 window_y1
    set occupants {}
    foreach other [$::block getInsts] {
        if {$other eq $inst || ![$other isPlaced]} continue
        set box [$other getBBox]
        if {[$box xMax] <= $window_x0 || [$box xMin] >= $window_x1 || [$box yMax] <= $window_y0 || [$box yMin] >= $window_y1} continue
        lappend occupants [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $other]
    }
    set best {}
    foreach row [$::block getRows] {
        set row_box [$row getBBox]
        set y [$row_box yMin]
        if {$y < $window_y0 || $y > $window_y1} continue
        set site_width [[$row getSite] getWidth]
        set height [[$row getSite] getHeight]
        set first [expr {max([$row_box xMin], $window_x0)}]
        set first [expr {[$row_box xMin] + (($first - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
        set last [expr {min([$row_box xMax], $window_x1) - $width}]
        for {set x $first} {$x <= $last} {incr x $site_width} {
            set removed {}
            set blocked 0
            foreach occupant $occupants {
                lassign $occupant x0 y0 x1 y1 other
                if {$x1 <= $x || $x0 >= $x + $width || $y1 <= $y || $y0 >= $y + $height} continue
                if {![is_filler $other]} {
                    set blocked 1
                    break
                }
                lappend removed $other
            }
            if {$blocked} continue
            set cost [list [expr {abs($x - $target_x) + abs($y - $target_y)}] [llength $removed]]
            if {$best eq "" || [lindex $cost 0] < [lindex $best 0] ||
                ([lindex $cost 0] == [lindex $best 0] && [lindex $cost 1] < [lindex $best 1])} {
                set best [list {*}$cost $x $y [$row getOrient] $removed]
            }
        }
    }
    if {$best eq ""} { error "no free place for [$inst getName] within the window $window" }
    lassign $best distance count x y orient removed
    set names [lmap filler $removed {$filler getName}]
    foreach filler $removed { odb::dbInst_destroy $filler }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "ECO: %s (%s) at %.2f %.2f um %s, %.2f um from its target, in place of %s" [$inst getName] \
        [[$inst getMaster] getName] [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] $orient \
        [expr {$distance / double($::dbu)}] [expr {[llength $names] ? [join $names] : "empty sites"}]]
    return $names
}

if {$step eq "route"} {
    set before [placement_state]
    set start_cells [llength [$block getInsts]]
    global_route -start_incremental

    set reach_x [expr {40 * $dbu}]
    set reach_y [expr {3 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
    set new_cells {}
    set removed_fillers {}
    set touched {}
    proc add_net {name} {
        set net [odb::dbNet_create $::block $name]
        if {$net eq "NULL"} { error "cannot create net $name" }
        lappend ::touched $name
        return $net
    }
    # Touched nets go by name
    proc reconnect {iterm net} {
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $iterm disconnect
            lappend ::touched [$old getName]
        }
        $iterm connect $net
        lappend ::touched [$net getName]
        puts "ECO: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to [$net getName]"
    }
    proc expect_master {inst master} {
        if {[[$inst getMaster] getName] ne $master} {
            error "[$inst getName] is a [[$inst getMaster] getName], not a $master"
        }
    }

    # Late reset stages
    # Release 1.4's release stages of the core synchronizer have had no function load since ECO 2 and
    # still sit in the scan chains. They become the two late stages behind sync_stage[1]: the first
    # takes the synchronizer's output in place of its tie, and both lose their asynchronous clear to
    # that tie, since the late reset must change only at clock edges.
    set sync_flop [find_register {u_core_reset.sync_stage[1]}]
    set sync_net [[$sync_flop findITerm Q] getNet]
    set first [find_register {u_core_reset.release_stage[0]}]
    set second [find_register {u_core_reset.release_stage[1]}]
    set first_q [[$first findITerm Q] getNet]
    set second_q [[$second findITerm Q] getNet]
    if {[[$second findITerm D] getNet] ne $first_q} { error "[$second getName] does not take [$first_q getName]" }
    set tie_net [[$first findITerm D] getNet]
    set tie [driver_of $tie_net]
    if {$tie eq "NULL" || [[$tie getMaster] getName] ne "sg13g2_tiehi" || [llength [$tie_net getITerms]] != 2} {
        error "the D input of [$first getName] is not on a tie of its own"
    }
    set raw_reset [[$first findITerm RESET_B] getNet]
    if {[[$second findITerm RESET_B] getNet] ne $raw_reset} { error "the release stages have different clears" }
    reconnect [$first findITerm D] $sync_net
    reconnect [$first findITerm RESET_B] $tie_net
    reconnect [$second findITerm RESET_B] $tie_net

    # Unit and register-file bypass gates
    # Two gates take sync_stage[1], both a21o-type scan bypasses of test_mode: _172674_ drives the reset
    # copies' clear and _161981_ the register file's synchronous clear. Both move to the second late stage.
    set bypass_gates {}
    foreach iterm [$sync_net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isSequential]} continue
        lappend bypass_gates [$inst getName]
        reconnect $iterm $second_q
    }
    if {[lsort $bypass_gates] ne {_161981_ _172674_}} { error "sync_stage\[1\] fed $bypass_gates, not _161981_ and _172674_" }
    set copies_gate [$block findInst _172674_]
    expect_master $copies_gate sg13g2_a21o_1
    expect_master [$block findInst _161981_] sg13g2_a21oi_2

    # Slave bypass
    # The AXI slave's two clear gates stay on the synchronizer's output, through a new a21o of the
    # same test_mode bypass as _172674_.
    set slave_net [find_net core_rst_sync]
    set slave_pins {}
    foreach name {eco2_and_ready_enable eco2_and_core_reset_seen} {
        set pin [[$block findInst $name] findITerm B]
        if {[$pin getNet] ne $slave_net} { error "$name/B is not on core_rst_sync" }
        lappend slave_pins $pin
    }
    set gate [odb::dbInst_create $block [$db findMaster sg13g2_a21o_1] eco3_bypass_slave_reset]
    set gate_pins [list [$sync_flop findITerm Q] {*}$slave_pins]
    set target_x 0
    set target_y 0
    foreach pin $gate_pins {
        lassign [[$pin getInst] getLocation] x y
        incr target_x $x
        incr target_y $y
    }
    set target_x [expr {$target_x / [llength $gate_pins]}]
    set target_y [expr {$target_y / [llength $gate_pins]}]
    lappend removed_fillers {*}[place_near $gate $target_x $target_y $reach_x $reach_y]
    lappend new_cells $gate
    reconnect [$gate findITerm A1] [[$copies_gate findITerm A1] getNet]
    reconnect [$gate findITerm B1] [[$copies_gate findITerm B1] getNet]
    reconnect [$gate findITerm A2] $sync_net
    set slave_reset [add_net eco3_core_rst_sync]
    [$gate findITerm X] connect $slave_reset
    foreach pin $slave_pins { reconnect $pin $slave_reset }

    # Register names of the new synthesis
    # The two stages take the names of the late stages, under which the chain list lists them (flow/rename_chains.py).
    set renames [open $build/renames.txt w]
    puts $renames "# Generated by flow/eco3.tcl: registers that ECO 3 renames, old name and new name"
    foreach {flop index} [list $first 0 $second 1] {
        set old [$flop getName]
        set new "u_core_reset.late_stage\\\[$index\\\]\$_DFF_P_"
        set q [[$flop findITerm Q] getNet]
        $flop rename $new
        $q rename "u_core_reset.late_stage\\\[$index\\\]"
        dict set before $new [dict get $before $old]
        dict unset before $old
        puts $renames "[string map {\\ {}} $old] [string map {\\ {}} $new]"
        puts "ECO: [string map {\\ {}} $old] renamed [string map {\\ {}} $new], driving [$q getName]"
        lappend touched [$q getName]
    }
    close $renames

    # Legalize with every other cell locked: nothing else may move
    set kept {}
    foreach inst [$block getInsts] {
        if {$inst ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend kept $inst
        }
    }
    detailed_placement
    foreach inst $kept { $inst setPlacementStatus PLACED }
    check_placement -verbose
    global_connect

    set after [placement_state]
    set moved {}
    dict for {name state} $before {
        if {[dict exists $after $name] && [dict get $after $name] ne $state} { lappend moved $name }
    }
    if {[llength $moved]} { error "ECO: cells outside the change moved: [lrange $moved 0 9]" }
    puts "ECO: added [llength $new_cells] cells and removed [llength $removed_fillers] filler cells, moved none"

    # Wires of the nets whose pins changed
    set routed {}
    foreach name [lsort -unique $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        lappend routed $name
    }
    puts "ECO: [llength $routed] nets to route: [join $routed]"
    global_route -end_incremental
    detailed_route \
        -droute_end_iter $::env(DROUTE_END_ITERATION) \
        -output_drc $reports/eco3_drc.rpt \
        -verbose 1

    # Antennas on the new routes, reported here and judged on the final database
    set violations [check_antennas -report_file $reports/eco3_antenna_route.rpt]
    puts "ECO: antenna violations after routing: $violations"
    write_db $::env(ECO3_OUTPUT)
    exit
}

if {$step ne "final"} { error "unknown ECO3_STEP $step" }

# Fill the sites left empty, then the final database and its views as the frozen final stage writes them
filler_placement -prefix $filler_prefix $fillers
global_connect
check_placement
set violations [check_antennas -report_file $reports/eco3_antenna.rpt]
puts "ECO: antenna violations on the final database: $violations"
if {$violations != 0} { error "the ECO's final database has $violations antenna violations" }
set added [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] ${filler_prefix}*]]
puts "ECO: $added filler cells added"

set design [$block getName]
write_db $build/9_final.odb
write_def $build/9_final.def
write_verilog -remove_cells $fillers $build/9_final.v
write_verilog -include_pwr_gnd $build/9_final_pg.v
file mkdir $build/handoff
write_abstract_lef -bloat_occupied_layers $build/handoff/$design.lef
report_design_area
