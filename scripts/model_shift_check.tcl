# ==============================================================================
# model_shift_check.tcl    Ports in shift mode timed on the top model alone
# ==============================================================================

set view    $::env(MODEL_VIEW)
set reports $::env(MODEL_REPORTS)
file mkdir $reports

read_liberty $view
set cell [lindex [get_lib_cells -quiet */injector] 0]
if {$cell eq ""} {
    error "model_shift_check: $view holds no cell injector"
}

# ------------------------------------------------------------------------------
# Shell around the model
# ------------------------------------------------------------------------------
# The model is the only instance, and each of its pins is a port of the same
# name, so that the constraints name the ports as the top's own do.

set directions {}
set widths {}
foreach pin [get_lib_pins -of_objects $cell] {
    if {[$pin is_bus] || [$pin is_pwr_gnd]} {
        continue
    }
    set name [get_name $pin]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
        set name $bus
        dict lappend widths $bus $bit
    }
    dict set directions $name [get_property $pin direction]
}

set shell [open $reports/shell.v w]
puts $shell "module injector_shell ([join [dict keys $directions] {, }]);"
dict for {name direction} $directions {
    set range ""
    if {[dict exists $widths $name]} {
        set bits [lsort -integer [dict get $widths $name]]
        set range "\[[lindex $bits end]:[lindex $bits 0]\] "
    }
    puts $shell "    $direction $range$name;"
}
set connections [lmap name [dict keys $directions] { format ".%s(%s)" $name $name }]
puts $shell "    injector u_model ([join $connections {, }]);"
puts $shell "endmodule"
close $shell

read_verilog $reports/shell.v
link_design injector_shell

# ------------------------------------------------------------------------------
# Insertion delay of scan_clk
# ------------------------------------------------------------------------------
# The port budgets count from the mean clock arrival at the registers, as in
# the top's shift constraints.  A model holds no register to refer to, so
# the midpoint of its earliest and latest scan_clk arrival at zero input
# slew stands in for the mean.

proc clock_tree_path {text clock type} {
    set start [string first "pin(\"$clock\")" $text]
    if {$start < 0} {
        return ""
    }
    set end [string first "    pin(\"" $text [expr {$start + 1}]]
    set group [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set pattern [format {timing_type : %s;\s*cell_rise\([^)]*\)[^"]*values\("([-0-9.e]+)} $type]
    if {[regexp $pattern $group -> value]} {
        return $value
    }
    return ""
}

set file [open $view]
set text [read $file]
close $file
set earliest [clock_tree_path $text scan_clk min_clock_tree_path]
set latest   [clock_tree_path $text scan_clk max_clock_tree_path]

set failed 0
if {$earliest eq "" || $latest eq ""} {
    puts "FAIL insertion   scan_clk has no clock tree path in $view"
    set insertion 0.0
    incr failed
} else {
    set insertion [expr {($earliest + $latest) / 2.0}]
}

# ------------------------------------------------------------------------------
# Shift mode at the ports
# ------------------------------------------------------------------------------
# Clock, budgets and mode as the top's shift constraints give them.  The
# model already carries the derates of its own constraints.  The clock is
# propagated, because with an ideal clock the timer subtracts the model's
# clock tree path from each arc, the earliest arrival from the early arcs
# and the latest from the late ones.

create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_clk]
set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold  8.0   [get_clocks scan_clk]

set_case_analysis 1 [get_ports {test_mode scan_en}]
set_case_analysis 0 [get_ports {core_clk pclk tx_clk*}]

set_load 5.0 [all_outputs]

set scan_inputs  {scan_in*}
set scan_outputs {scan_out*}
set data_inputs  {ld_valid ld_addr* ld_data* ttc_orbit ttc_bx_reset apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}
set data_outputs {ld_ready apb_prdata* apb_pready apb_pslverr phy*_data*}

set inputs  [get_ports [concat $scan_inputs $data_inputs]]
set outputs [get_ports [concat $scan_outputs $data_outputs]]
set_input_delay  -clock scan_clk -max [expr {3000.0 + $insertion}] $inputs
set_input_delay  -clock scan_clk -min [expr {$insertion}]          $inputs
set_output_delay -clock scan_clk -max [expr {3000.0 - $insertion}] $outputs
set_output_delay -clock scan_clk -min [expr {-$insertion}]         $outputs

# Lines of a negative case
if {[info exists ::env(MODEL_EXTRA_SDC)] && $::env(MODEL_EXTRA_SDC) ne ""} {
    read_sdc $::env(MODEL_EXTRA_SDC)
}

# ------------------------------------------------------------------------------
# Setup and hold at every scan port and data port
# ------------------------------------------------------------------------------
# Every scan port must be timed on scan_clk.  A data port without a path on
# scan_clk is listed but does not fail the check, because the unused APB
# address and write data bits have no arc in either mode and apb_pready
# follows a reset synchronizer that test_mode holds released.

puts [format "model_shift_check: %s, scan_clk insertion %.1f ps (%.1f to %.1f)" \
          $view $insertion [expr {$earliest eq "" ? 0 : $earliest}] [expr {$latest eq "" ? 0 : $latest}]]
puts [format "     %-6s %-9s %7s %10s  %s" check ports timed worst_ps worst_port]

foreach {bus side patterns required} [list scan_in -from $scan_inputs 1 scan_out -to $scan_outputs 1 \
                                          data_in -from $data_inputs 0 data_out -to $data_outputs 0] {
    set ports [get_ports -quiet $patterns]
    if {![llength $ports]} {
        puts "FAIL $bus: the view has no such port"
        incr failed
        continue
    }
    foreach {check delay} {setup max hold min} {
        set untimed {}
        set worst ""
        set worst_port ""
        foreach port $ports {
            set paths [find_timing_paths $side $port -path_delay $delay]
            set timed 0
            foreach path $paths {
                if {[get_name [get_property $path endpoint_clock]] ne "scan_clk"} {
                    continue
                }
                set timed 1
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                    set worst_port [get_full_name $port]
                }
            }
            if {!$timed} {
                lappend untimed [get_full_name $port]
            }
        }
        set count [expr {[llength $ports] - [llength $untimed]}]
        set status [expr {($required && [llength $untimed]) || $worst eq "" || $worst < 0 ? "FAIL" : "PASS"}]
        set shown [expr {$worst eq "" ? "none" : [format %+.1f $worst]}]
        puts [format "%s %-6s %-9s %3d/%-3d %10s  %s" $status $check $bus $count [llength $ports] $shown $worst_port]
        if {[llength $untimed]} {
            puts "     no $check path on scan_clk: [join [lrange $untimed 0 5] {, }][expr {[llength $untimed] > 6 ? ", ..." : ""}]"
        }
        if {$status eq "FAIL"} {
            incr failed
        }
        if {$worst_port ne ""} {
            report_checks $side [get_ports $worst_port] -path_delay $delay -digits 1 \
                > $reports/${check}_$bus.rpt
        }
    }
}

if {$failed} {
    puts "model_shift_check: $failed checks failed"
    exit 1
}
puts "model_shift_check: every scan port and every timed data port meets setup and hold on scan_clk"
