# Checks the block's LEF and Liberty views as the chip reads them: a one-instance top with the port budgets,
# against the block's own port slack from the final stage at the same corner.
# Run as openroad -exit scripts/check_abstract.tcl with ABSTRACT_CORNER, ABSTRACT_LEF, ABSTRACT_LIB,
# ABSTRACT_PORTS, ABSTRACT_CLOCKS and ABSTRACT_WORK set; ABSTRACT_SCALE="PIN CLOCK FACTOR" first scales the delay
# tables of one arc in a copy of the Liberty view. Exit 0 when every interface agrees, 1 when one does
# not, 2 when the check cannot be made.

proc cannot {message} {
    puts "ERROR $message"
    exit 2
}

set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

foreach name {ABSTRACT_CORNER ABSTRACT_LEF ABSTRACT_LIB ABSTRACT_PORTS ABSTRACT_CLOCKS ABSTRACT_WORK PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { cannot "$name is not set" }
}
set corner $::env(ABSTRACT_CORNER)
set platform $::env(PLATFORM_DIR)
set cell_libraries {slow sg13g2_stdcell_slow_1p08V_125C.lib fast sg13g2_stdcell_fast_1p32V_m40C.lib}
if {![dict exists $cell_libraries $corner]} { cannot "unknown corner $corner" }
set root [file dirname [file dirname [file normalize [info script]]]]
set netlist $root/tests/cases/bcfe_chip.v
foreach path [list $::env(ABSTRACT_LEF) $::env(ABSTRACT_LIB) $::env(ABSTRACT_PORTS) $::env(ABSTRACT_CLOCKS) $netlist] {
    if {![file isfile $path] || [file size $path] == 0} { cannot "$path is missing or empty" }
}
file mkdir $::env(ABSTRACT_WORK)

# The slack allowed between the block and the top, in ns. The view keeps only the latest clock-to-output
# arrival, so output hold reads optimistic by the spread to the earliest, and the view's trees start at
# undriven clock pins while the block's figures have the SDC's sg13g2_buf_8 on them. On the final
# databases of releases 1.2 and 1.3 every interface agreed within 25 ps but TDO hold (56 ps at slow,
# from the xnor clock inverter that ECO 1 replaced), and release 1.3 was checked at 0.120 ns, which
# ABSTRACT_TOLERANCE_NS gives back. A damaged arc moves slack by nanoseconds.
set tolerance 0.030
if {[info exists ::env(ABSTRACT_TOLERANCE_NS)]} { set tolerance $::env(ABSTRACT_TOLERANCE_NS) }

# Block figures: the slack of every port, and each clock's reference register
set block_slack {}
set clocks {}
foreach name {ABSTRACT_PORTS ABSTRACT_CLOCKS} {
    set input [open $::env($name)]
    foreach line [split [read $input] "\n"] {
        set fields [regexp -all -inline {\S+} $line]
        switch -- [lindex $fields 0] {
            port {
                if {[llength $fields] != 7} { cannot "unreadable port line in $::env($name): $line" }
                dict set block_slack [lindex $fields 1] [list [lindex $fields 4] [lindex $fields 6]]
            }
            clock {
                set at [lsearch $fields reference]
                if {$at < 0 || [llength $fields] != $at + 6} { cannot "clock line without its reference in $::env($name): $line" }
                dict set clocks [lindex $fields 1] [lrange $fields [expr {$at + 2}] end]
            }
        }
    }
    close $input
}
foreach clock {core_clk axi_clk jtag_tck} {
    if {![dict exists $clocks $clock]} { cannot "$::env(ABSTRACT_CLOCKS) has no reference for $clock" }
}
if {![dict size $block_slack]} { cannot "$::env(ABSTRACT_PORTS) lists no port" }

# Damaged copy for the self-test
set library $::env(ABSTRACT_LIB)
if {[info exists ::env(ABSTRACT_SCALE)] && $::env(ABSTRACT_SCALE) ne ""} {
    lassign $::env(ABSTRACT_SCALE) pin related factor
    set input [open $library]
    set text [read $input]
    close $input
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} { cannot "the Liberty view has no pin $pin" }
    set end [string first "\n    pin(" $text [expr {$start + 1}]]
    if {$end < 0} { set end [string length $text] }
    set group [string range $text $start [expr {$end - 1}]]
    set damaged $group
    set count 0
    foreach arc [regexp -all -inline {timing\(\) \{.*?\n      \}} $group] {
        if {![string match "*related_pin : \"$related\"*" $arc]} continue
        set new_arc $arc
        foreach table [regexp -all -inline {cell_(?:rise|fall)\([^)]*\) \{[^\}]*\}} $arc] {
            regexp {values\("([^"]*)"\)} $table -> values
            set values [join [lmap value [split $values ,] { format %.5f [expr {$value * $factor}] }] ,]
            regsub {values\("[^"]*"\)} $table "values(\"$values\")" new_table
            set new_arc [string map [list $table $new_table] $new_arc]
            incr count
        }
        set damaged [string map [list $arc $new_arc] $damaged]
    }
    if {!$count} { cannot "no delay table of $pin from $related" }
    set library $::env(ABSTRACT_WORK)/damaged_$corner.lib
    set output [open $library w]
    puts -nonewline $output [string replace $text $start [expr {$end - 1}] $damaged]
    close $output
    puts "check_abstract: $count delay tables of $pin from $related scaled by $factor in $library"
}

# One-instance top from the views
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(ABSTRACT_LEF)
read_liberty $platform/lib/[dict get $cell_libraries $corner]
read_liberty $library
read_verilog $netlist
link_design bcfe_chip

# LEF abstract: a block with a pin for every port, supply taps on TopMetal1, and obstructions on every
# layer that the block uses, with TopMetal2 left free for the chip's mesh
set master [[ord::get_db] findMaster bcfe]
if {$master eq "NULL"} { cannot "the LEF has no macro bcfe" }
if {![$master isBlock]} { fail "bcfe is not a BLOCK macro" }
foreach port [get_ports *] {
    set name [get_full_name $port]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL" || ![llength [$mterm getMPins]]} { fail "the LEF has no pin shape for $name" }
}
foreach supply {VDD VSS} {
    set mterm [$master findMTerm $supply]
    if {$mterm eq "NULL"} { fail "the LEF has no supply pin $supply"; continue }
    set taps 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "TopMetal1"} { incr taps }
        }
    }
    if {$taps != 6} { fail "$supply has $taps TopMetal1 taps, not 3 on each of the north and south edges" }
}
set obstructed {}
foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL"} { dict set obstructed [[$box getTechLayer] getName] 1 }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {![dict exists $obstructed $layer]} { fail "the LEF leaves $layer unobstructed" }
}
if {[dict exists $obstructed TopMetal2]} { fail "the LEF obstructs TopMetal2, which the chip's supply mesh needs" }

# Clocks, uncertainty and case analysis as in the block's func mode. The view holds no derates
# (write_timing_model sets them aside) and the block's figures are taken without them, so the top
# takes them off again.
set sdc_mode func
source $root/flow/sdc/clocks.sdc
unset_timing_derate

# The view gives each clock pin its tree's insertion (min and max_clock_tree_path), which OpenSTA takes
# off again for an ideal clock, so the top's clocks are propagated, as on the chip.
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Port budgets by interface, with the drivers and loads of the specification. The block's budgets count
# from its clock's arrival at the reference register, late for setup and early for hold, while the top's
# clock is ideal at the block's pin, so each input delay gains that arrival and each output delay loses it.
set interfaces {
    sample   core_clk in  3.5  {smp_valid smp_channel* smp_data*}
    raw_in   core_clk in  3.9  {raw_in_valid raw_in_data*}
    raw_out  core_clk out 3.9  {raw_out_valid raw_out_data*}
    dma_in   core_clk in  4.35 {evt_ready job_valid job_data* job_last res_ready}
    dma_out  core_clk out 4.35 {evt_valid evt_data* job_ready res_valid res_data* res_last}
    axi_in   axi_clk  in  9.5  {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}
    axi_out  axi_clk  out 9.5  {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}
    tap_in   jtag_tck in  25.0 {jtag_tms jtag_tdi}
    tap_out  jtag_tck out 25.0 {jtag_tdo}
    scan_in  core_clk in  16.0 {scan_in*}
    scan_out core_clk out 16.0 {scan_out*}
}
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]
foreach {interface clock direction budget patterns} $interfaces {
    lassign [dict get $clocks $clock] early_rise late_rise early_fall late_fall
    set edge {}
    set early $early_rise
    set late $late_rise
    # TDO changes on the falling edge of TCK and is taken on the next falling edge outside
    if {$interface eq "tap_out"} {
        set edge -clock_fall
        set early $early_fall
        set late $late_fall
    }
    set ports [get_ports $patterns]
    if {$direction eq "in"} {
        set_input_delay -clock $clock {*}$edge -max [expr {$budget + $late}] $ports
        set_input_delay -clock $clock {*}$edge -min $early $ports
    } else {
        set_output_delay -clock $clock {*}$edge -max [expr {$budget - $late}] $ports
        set_output_delay -clock $clock {*}$edge -min [expr {-$early}] $ports
    }
}

# Worst slack of each interface, top against block
proc slack_of {value} {
    if {[string is double -strict $value] && abs($value) < 1e6} { return [format %.4f $value] }
    return none
}
# An input that reaches no endpoint reads as none, as in the block's figures, because OpenSTA gives it
# a slack of minus its arrival
set timed {}
foreach port [get_ports *] {
    dict set timed [get_full_name $port] [expr {[get_property $port direction] ne "input" || [llength [get_fanout -from $port -endpoints_only -flat]]}]
}
puts [format "%-9s %-6s %10s %10s %10s" interface check block top difference]
foreach {interface clock direction budget patterns} $interfaces {
    foreach check {setup hold} property {slack_max slack_min} index {0 1} {
        set block none
        set top none
        foreach port [get_ports $patterns] {
            set name [get_full_name $port]
            if {![dict exists $block_slack $name]} { cannot "$::env(ABSTRACT_PORTS) has no line for port $name" }
            set theirs [lindex [dict get $block_slack $name] $index]
            set ours [expr {[dict get $timed $name] ? [slack_of [get_property $port $property]] : "none"}]
            if {$theirs ne "none" && ($block eq "none" || $theirs < $block)} { set block $theirs }
            if {$ours ne "none" && ($top eq "none" || $ours < $top)} { set top $ours }
        }
        if {$block eq "none" || $top eq "none"} {
            puts [format "%-9s %-6s %10s %10s %10s" $interface $check $block $top -]
            if {$block ne $top} { fail "$interface $check is timed only in the [expr {$block eq "none" ? "top" : "block"}]" }
            continue
        }
        set difference [expr {$top - $block}]
        puts [format "%-9s %-6s %10.4f %10.4f %+10.4f" $interface $check $block $top $difference]
        if {abs($difference) > $tolerance} {
            fail "$interface $check slack in the top is $top ns against the block's $block ns at the $corner corner"
        }
    }
}

if {$failures} {
    puts "check_abstract: FAIL, $failures failed items at the $corner corner"
    exit 1
}
puts "check_abstract: PASS at the $corner corner, every interface within $tolerance ns"
