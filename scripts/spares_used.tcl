# ==============================================================================
# spares_used.tcl    Reader of the list of spare cells in use
# ==============================================================================
# The list is tab separated with the header line
#   cell  group  master  function  serves  reach_um
# A bad line is a fault, never skipped.  Returns {entries faults}, where
# entries maps each cell to {group master function serves reach_um}.

proc read_spares_used {path} {
    set header {cell group master function serves reach_um}
    if {![file isfile $path] || ![file readable $path]} {
        return [list {} [list "$path cannot be read"]]
    }
    set channel [open $path r]
    set lines [split [read -nonewline $channel] \n]
    close $channel

    set entries {}
    set faults  {}
    if {[lindex $lines 0] ne [join $header \t]} {
        lappend faults "line 1 of $path is not the header"
    }
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        set fields [split $line \t]
        if {[llength $fields] != [llength $header]} {
            lappend faults "line $number of $path holds [llength $fields] fields, not 6: {$line}"
            continue
        }
        if {[lsearch -exact $fields ""] >= 0} {
            lappend faults "line $number of $path has an empty field: {$line}"
            continue
        }
        lassign $fields cell group master function serves reach
        if {![regexp {^spare_([a-z_]+?\d+)_} $cell -> named] || $named ne $group} {
            lappend faults "line $number of $path: $cell is not named as a spare of $group"
            continue
        }
        if {![string is double -strict $reach] || $reach < 0} {
            lappend faults "line $number of $path: reach {$reach} is not a length"
            continue
        }
        if {[dict exists $entries $cell]} {
            lappend faults "line $number of $path: $cell listed twice"
            continue
        }
        dict set entries $cell [list $group $master $function $serves $reach]
    }
    list $entries $faults
}
