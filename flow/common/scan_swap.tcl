# ==============================================================================
# scan_swap.tcl    Replace plain flip-flops by their scan twins
# ==============================================================================
# The netlist holds plain flops, so that synthesis never sees the scan mux.
# Each flop whose cell matches a pattern of the map is rebuilt in place with
# the scan cell of the same drive, under the same name and with the same D,
# CLK and Q connections; SE goes to the scan enable port and SI stays open
# until the chains are stitched.  Flops with an asynchronous set or clear
# match no pattern and stay as they are.

# map: {regexp replacement ...} on cell names, e.g. {^DFFHQN(x\d+_.*) SDFH\1}
proc swap_scan_flops {map scan_enable} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set enable_net [[$block findBTerm $scan_enable] getNet]

    set swapped 0
    foreach inst [$block getInsts] {
        set plain [[$inst getMaster] getName]
        set scan ""
        foreach {pattern replacement} $map {
            if {[regsub $pattern $plain $replacement scan]} {
                break
            }
            set scan ""
        }
        if {$scan eq ""} {
            continue
        }
        set master [$db findMaster $scan]
        if {$master eq "NULL"} {
            error "scan_swap: no cell $scan for [$inst getName] ($plain)"
        }

        # Remember the connections, then rebuild under the same name
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isSpecial]} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        set location [$inst getLocation]
        set orient   [$inst getOrient]
        set status   [$inst getPlacementStatus]
        odb::dbInst_destroy $inst

        set inst [odb::dbInst_create $block $master $name]
        dict for {pin net} $nets {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SE] connect $enable_net
        $inst setOrient $orient
        $inst setLocation {*}$location
        $inst setPlacementStatus $status
        incr swapped
    }
    puts "scan_swap: $swapped flops now scan flops"
    return $swapped
}
