# Corrected copies of the SRAM Liberty views for the stages that read both corners
# The fast 512x64 view gives A_DOUT the same max_capacitance of 6.4e-14 in pF as the slow one (see
# macro_liberty in setup.tcl), and repair_design stops on it (RSZ-0169). This reads a copy of any
# view with 0.064 pF, as macro_liberty does for the slow one.
proc corrected_liberty {macro suffix} {
    set view [kit_view $macro lib $suffix]
    set copy $::build/views/[file tail $view]
    file mkdir [file dirname $copy]
    set input [open $view]
    set text [read $input]
    close $input
    # The 512x16 views already give 0.064 and are copied unchanged
    set count [regsub -all {max_capacitance(\s*):(\s*)"6\.4e-14"} $text {max_capacitance\1:\2"0.064"} text]
    puts "corrected_liberty: [file tail $view], $count max_capacitance values corrected"
    set output [open $copy w]
    puts -nonewline $output $text
    close $output
    return $copy
}
