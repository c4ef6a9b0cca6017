# ECO 1 on the released final database: the TAP's clock inverter as sg13g2_inv_1 and sg13g2_mux2_1
# ECO1_STEP route: swap the cells, place them, route their nets. ECO1_STEP final: fill, antenna
# check and the final database, netlists and LEF. The timing check between the two is flow/eco1_timing.tcl.
source flow/setup.tcl
set step $::env(ECO1_STEP)
set reports $build/reports
file mkdir $reports
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set filler_prefix ECO1_FILLER_

read_db $::env(ECO1_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc is_filler {inst} {
    return [expr {[[$inst getMaster] getName] in $::fillers}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "net [$net getName] has no driving instance"
}

proc route {reports} {
    detailed_route \
        -droute_end_iter $::env(DROUTE_END_ITERATION) \
        -output_drc $reports/eco1_drc.rpt \
        -verbose 1
}

# Placement state of every instance, to count what the ECO moved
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
    set dbu [$::block getDbUnitsPerMicron]
    puts [format "ECO: %s (%s) at %.2f %.2f um %s, %.2f um from its target, in place of %s" [$inst getName] \
        [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient \
        [expr {$distance / double($dbu)}] [expr {[llength $names] ? [join $names] : "empty sites"}]]
    return $names
}

if {$step eq "route"} {
    set before [placement_state]
    global_route -start_incremental

    # The cells of the change
    set old [$block findInst u_tap.u_tck_invert.u_xnor]
    if {$old eq "NULL"} { error "u_tap.u_tck_invert.u_xnor is not in [$::env(ECO1_INPUT)]" }
    set clock_net [[$old findITerm A] getNet]
    set bypass_net [[$old findITerm B] getNet]
    set output_net [[$old findITerm Y] getNet]
    set clock_buffer [driver_of $clock_net]
    puts "ECO: u_tap.u_tck_invert.u_xnor at [$old getLocation], TCK from [$clock_buffer getName] at [$clock_buffer getLocation]"
    puts "ECO: clock [$clock_net getName], bypass [$bypass_net getName], output [$output_net getName]"
    lassign [$old getLocation] old_x old_y
    odb::dbInst_destroy $old

    set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_1] u_tap.u_tck_invert.u_inv]
    set mux [odb::dbInst_create $block [$db findMaster sg13g2_mux2_1] u_tap.u_tck_invert.u_mux]
    set inverted_net [odb::dbNet_create $block u_tap.u_tck_invert.clk_n]
    $inverted_net setSigType CLOCK
    [$inverter findITerm A] connect $clock_net
    [$inverter findITerm Y] connect $inverted_net
    [$mux findITerm A0] connect $inverted_net
    [$mux findITerm A1] connect $clock_net
    [$mux findITerm S] connect $bypass_net
    [$mux findITerm X] connect $output_net

    # The mux takes the xnor's place, which lies beside the TAP's clock buffer, and the inverter goes
    # next to the mux. Both look within three rows and 40 um.
    set dbu [$block getDbUnitsPerMicron]
    set reach_x [expr {40 * $dbu}]
    set reach_y [expr {3 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
    set removed_fillers [place_near $mux $old_x $old_y $reach_x $reach_y]
    lassign [$mux getLocation] mux_x mux_y
    lappend removed_fillers {*}[place_near $inverter $mux_x $mux_y $reach_x $reach_y]

    # Legalize with every other cell locked: nothing else may move
    set kept {}
    foreach inst [$block getInsts] {
        if {$inst ne $mux && $inst ne $inverter && [$inst getPlacementStatus] eq "PLACED"} {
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
    puts "ECO: removed u_tap.u_tck_invert.u_xnor and [llength $removed_fillers] filler cells ([join $removed_fillers]), added 2 cells, moved none"

    # Wires of the nets whose pins changed
    set touched [list $clock_net $bypass_net $output_net $inverted_net]
    foreach net $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "ECO: [llength $touched] nets to route: [join [lmap net $touched {$net getName}]]"
    global_route -end_incremental
    route $reports

    # Antennas on the new routes, reported here and judged on the final database
    set violations [check_antennas -report_file $reports/eco1_antenna_route.rpt]
    puts "ECO: antenna violations after routing: $violations"
    write_db $::env(ECO1_OUTPUT)
    exit
}

if {$step ne "final"} { error "unknown ECO1_STEP $step" }

# Fill the sites left empty, then the final database and its views as the frozen final stage writes them
filler_placement -prefix $filler_prefix $fillers
global_connect
check_placement
set violations [check_antennas -report_file $reports/eco1_antenna.rpt]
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
