# ECO 2 on release 1.4's final database: the AXI slave's resets through their synchronizers, and the
# MBIST guard on the pore-model flags
# ECO2_STEP route: change the cells, place them, route their nets. ECO2_STEP final: fill, antenna
# check and the final database, netlists and LEF. The timing check between the two is flow/eco2_timing.tcl.
source flow/setup.tcl
set step $::env(ECO2_STEP)
set reports $build/reports
file mkdir $reports
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set filler_prefix ECO2_FILLER_

read_db $::env(ECO2_INPUT)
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
    if {$net eq "NULL"} { error "net $name is not in $::env(ECO2_INPUT)" }
    return $net
}

# A register by its name in the RTL: synthesis appends the kind of flop after a dollar sign
proc find_register {name} {
    if {![info exists ::registers]} {
        foreach inst [$::block getInsts] {
            set full [$inst getName]
            set index [string first {$} $full]
            if {$index > 0} { dict lappend ::registers [string map {\\ {}} [string range $full 0 [expr {$index - 1}]]] $inst }
        }
    }
    if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
        error "register $name is not in $::env(ECO2_INPUT) exactly once"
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

    # Every new cell is placed beside the register it serves, within three rows and 40 um
    set reach_x [expr {40 * $dbu}]
    set reach_y [expr {3 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
    set new_cells {}
    set removed_fillers {}
    set touched {}
    proc add_cell {master name register} {
        set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
        if {$inst eq "NULL"} { error "cannot create $name ($master)" }
        lassign [$register getLocation] x y
        lappend ::removed_fillers {*}[place_near $inst $x $y $::reach_x $::reach_y]
        lappend ::new_cells $inst
        return $inst
    }
    proc add_net {name} {
        set net [odb::dbNet_create $::block $name]
        if {$net eq "NULL"} { error "cannot create net $name" }
        lappend ::touched $name
        return $net
    }
    # Touched nets go by name, since some are destroyed below
    proc reconnect {iterm net} {
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $iterm disconnect
            lappend ::touched [$old getName]
        }
        $iterm connect $net
        lappend ::touched [$net getName]
    }

    # The asynchronous clear of a register becomes a tie to 1
    proc tie_reset {register tag} {
        set tie [add_cell sg13g2_tiehi eco2_tie_$tag $register]
        set net [add_net eco2_high_$tag]
        [$tie findITerm L_HI] connect $net
        reconnect [$register findITerm RESET_B] $net
    }
    # The register's next state is ANDed with an enable, so that a low enable clears it at the edge
    proc gate_data {register tag enable} {
        set data_pin [$register findITerm D]
        set data [$data_pin getNet]
        set gate [add_cell sg13g2_and2_1 eco2_and_$tag $register]
        set gated [add_net eco2_d_$tag]
        reconnect [$gate findITerm A] $data
        reconnect [$gate findITerm B] $enable
        [$gate findITerm X] connect $gated
        reconnect $data_pin $gated
    }

    # Reset bypass gates: each takes its synchronizer's last stage in place of the release stage's,
    # which makes its output the reset with both edges synchronized. The core's then clears the
    # reset copies one edge before the crossing flops; synthesis kept no other net of the AXI's.
    proc bypass_from_sync {unit} {
        set release_net [find_net "$unit.release_stage\[1\]"]
        set sync_net [find_net "$unit.sync_stage\[1\]"]
        set swapped 0
        foreach iterm [$release_net getITerms] {
            if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isSequential]} continue
            puts "ECO: [[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName]) [[$iterm getMTerm] getName] from [$release_net getName] to [$sync_net getName]"
            reconnect $iterm $sync_net
            incr swapped
        }
        if {$swapped != 1} { error "$unit.release_stage\[1\] has $swapped gate loads, not 1" }
    }
    bypass_from_sync u_core_reset
    bypass_from_sync u_axi_reset
    set axi_sync [find_net axi_rst]
    set core_sync [find_net core_rst_sync]
    set old_resets {}

    # AXI ready flops: cleared at the edge after either synchronized reset falls
    set awready [find_register s_axi_awready]
    set arready [find_register s_axi_arready]
    lappend old_resets [[$awready findITerm RESET_B] getNet]
    set ready_gate [add_cell sg13g2_and2_1 eco2_and_ready_enable $awready]
    set ready_enable [add_net eco2_ready_enable]
    reconnect [$ready_gate findITerm A] $axi_sync
    reconnect [$ready_gate findITerm B] $core_sync
    [$ready_gate findITerm X] connect $ready_enable
    foreach {register tag} [list $awready awready $arready arready] {
        gate_data $register $tag $ready_enable
        tie_reset $register $tag
    }

    # Response valid flops: cleared at the edge after the synchronized AXI reset falls
    foreach {name tag} {s_axi_bvalid bvalid s_axi_rvalid rvalid} {
        set register [find_register $name]
        lappend old_resets [[$register findITerm RESET_B] getNet]
        gate_data $register $tag $axi_sync
        tie_reset $register $tag
    }

    # The flop of u_axi.core_reset_seen holds the inverted flag, the RTL's core_intact: it is now
    # cleared at the edge after the synchronized core reset falls
    set seen [find_register u_axi.core_reset_seen]
    lappend old_resets [[$seen findITerm RESET_B] getNet]
    gate_data $seen core_reset_seen $core_sync
    tie_reset $seen core_reset_seen

    # Response codes and read data hold without a reset
    set held {s_axi_bresp[1] bresp_1 s_axi_rresp[1] rresp_1}
    for {set bit 0} {$bit < 32} {incr bit} { lappend held "s_axi_rdata\[$bit\]" rdata_$bit }
    foreach {name tag} $held {
        set register [find_register $name]
        lappend old_resets [[$register findITerm RESET_B] getNet]
        tie_reset $register $tag
    }

    # CTRL.model_load: an MBIST entry clears it, ahead of any write
    set model_load [find_register model_load]
    set data_pin [$model_load findITerm D]
    set data [$data_pin getNet]
    set gate [add_cell sg13g2_nor2b_1 eco2_nor_model_load $model_load]
    set gated [add_net eco2_d_model_load]
    reconnect [$gate findITerm A] [find_net mbist_enter]
    reconnect [$gate findITerm B_N] $data
    [$gate findITerm Y] connect $gated
    reconnect $data_pin $gated

    # STATUS.model_loaded: no write sets it while hold is high
    set model_loaded [find_register model_loaded]
    set keep_gate [add_cell sg13g2_nand2b_1 eco2_nand_model_loaded $model_loaded]
    set keep [add_net eco2_model_loaded_keep]
    reconnect [$keep_gate findITerm A_N] [[$model_loaded findITerm Q] getNet]
    reconnect [$keep_gate findITerm B] [find_net hold]
    [$keep_gate findITerm Y] connect $keep
    gate_data $model_loaded model_loaded $keep

    # Register names of the new synthesis. The band control's band_parity and each PE's kept copy of
    # it are equal registers, and synthesis merges band_parity with one copy: with PE 9's on the
    # released RTL, with PE 7's on the patched one. The flop of PE 7's copy takes the name
    # band_parity and the band control's load (_086286_, the XNOR in front of parity_next); the
    # released band_parity flop keeps PE 9's loads and takes PE 9's name. Each flop stays where it
    # is, with its clock, reset, data and scan connections.
    set band_flop [find_register u_aln.u_band.band_parity]
    set pe7_flop [find_register {u_aln.u_band.u_row.g_unit[7].u_pe.parity}]
    if {[dict exists $::registers {u_aln.u_band.u_row.g_unit[9].u_pe.parity}]} {
        error "PE 9's parity register is already in $::env(ECO2_INPUT)"
    }
    set band_q [[$band_flop findITerm Q] getNet]
    set pe7_q [[$pe7_flop findITerm Q] getNet]
    set control_pin [[$block findInst _086286_] findITerm A]
    if {[$control_pin getNet] ne $band_q} { error "_086286_/A is not on [$band_q getName]" }
    reconnect $control_pin $pe7_q
    set suffix [string range [$band_flop getName] [string first {$} [$band_flop getName]] end]
    set band_name [$band_flop getName]
    set pe7_name [$pe7_flop getName]
    set band_net_name [$band_q getName]
    $band_flop rename "u_aln.u_band.u_row.g_unit\\\[9\\\].u_pe.parity$suffix"
    $band_q rename "u_aln.u_band.u_row.g_unit\\\[9\\\].u_pe.parity"
    $pe7_flop rename $band_name
    $pe7_q rename $band_net_name
    # The placement comparison below follows each flop under its new name
    set band_state [dict get $before $band_name]
    dict set before $band_name [dict get $before $pe7_name]
    dict set before [$band_flop getName] $band_state
    dict unset before $pe7_name
    foreach inst [list $pe7_flop $band_flop] {
        puts "ECO: [$inst getName] drives [[[$inst findITerm Q] getNet] getName]"
    }
    # The hand-off's chain list takes the new names from this file (flow/rename_chains.py)
    set renames [open $build/renames.txt w]
    puts $renames "# Generated by flow/eco2.tcl: registers that ECO 2 renames, old name and new name"
    puts $renames "[string map {\\ {}} $band_name] [string map {\\ {}} [$band_flop getName]]"
    puts $renames "[string map {\\ {}} $pe7_name] [string map {\\ {}} $band_name]"
    close $renames
    lappend touched [$band_q getName] [$pe7_q getName]

    # Logic left without loads: the AXI reset's bypass mux and its buffers, and the AND of the two
    # resets. Registers stay, since the scan chains pass through them.
    set removed_cells {}
    set pending [lsort -unique [lmap net $old_resets {$net getName}]]
    while {[llength $pending]} {
        set net [$block findNet [lindex $pending 0]]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads} continue
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            puts "ECO: net [$net getName] has neither driver nor load, removed"
            odb::dbNet_destroy $net
            continue
        }
        if {[[$driver getMaster] isSequential]} continue
        # Inputs of the removed cell lose a pin; a net of many pins (test_mode) keeps its wires and
        # the short branch to the removed pin, since rerouting it would touch the whole block
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {![$iterm isInputSignal] || $input eq "NULL"} continue
            lappend pending [$input getName]
            if {[llength [$input getITerms]] < 100} {
                lappend touched [$input getName]
            } else {
                puts "ECO: [$input getName] keeps its wires after losing the pin of [$driver getName]"
            }
        }
        lappend removed_cells "[$driver getName] ([[$driver getMaster] getName])"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
    puts "ECO: removed [llength $removed_cells] cells without loads: [join $removed_cells {, }]"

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
    puts "ECO: added [llength $new_cells] cells, removed [llength $removed_cells] and [llength $removed_fillers] filler cells, moved none"

    # Wires of the nets whose pins changed; nets destroyed above took theirs with them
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
        -output_drc $reports/eco2_drc.rpt \
        -verbose 1

    # Antennas on the new routes, reported here and judged on the final database
    set violations [check_antennas -report_file $reports/eco2_antenna_route.rpt]
    puts "ECO: antenna violations after routing: $violations"
    write_db $::env(ECO2_OUTPUT)
    exit
}

if {$step ne "final"} { error "unknown ECO2_STEP $step" }

# Fill the sites left empty, then the final database and its views as the frozen final stage writes them
filler_placement -prefix $filler_prefix $fillers
global_connect
check_placement
set violations [check_antennas -report_file $reports/eco2_antenna.rpt]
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
