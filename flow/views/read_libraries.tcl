# The kit's ICGx1 has a third CLK to GCLK arc, falling only, on the condition
# ENA + !ENA*SE. With scan_en held high in shift the condition is constant
# true, OpenSTA then disables the cell's unconditional arcs, and the rising
# clock stops at every clock gate. A copy of each library that has the
# condition is written to folder without it and read instead, as sign-off
# reads it.
proc read_libraries {libraries folder} {
    set arc "        timing_type : combinational_fall;\n"
    set condition "$arc        when : \"(ENA) + (!ENA * SE)\";"
    file mkdir $folder
    foreach library $libraries {
        if {[file extension $library] eq ".lib"} {
            set stream [open $library]
            set text [read $stream]
            close $stream
            if {[string first $condition $text] >= 0} {
                set library $folder/[file tail $library]
                set stream [open $library w]
                puts -nonewline $stream [string map [list $condition "$arc        "] $text]
                close $stream
            }
        }
        read_liberty $library
    }
}
