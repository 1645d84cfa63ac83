# ==============================================================================
# rev2_cones.tcl    Logic cones of a routed netlist, read by simulation
# ==============================================================================

# ------------------------------------------------------------------------------
# Cell functions from Liberty
# ------------------------------------------------------------------------------
# Each output's function becomes a Tcl expression over the input pins, on
# integers that hold one bit per simulated vector.

namespace eval rev2 {
    variable functions [dict create]
    variable width 0
    variable mask 0
    variable values [dict create]
    variable sources [dict create]
    variable forced [dict create]
    variable pins [dict create]
}

proc rev2::tokens {text} {
    regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[!()*+^']} [string map {" " ""} $text]
}

proc rev2::parse_sum {tokensName} {
    upvar $tokensName tokens
    set left [parse_product tokens]
    while {[llength $tokens] && [lindex $tokens 0] eq "+"} {
        set tokens [lrange $tokens 1 end]
        set left "($left | [parse_product tokens])"
    }
    return $left
}

proc rev2::parse_product {tokensName} {
    upvar $tokensName tokens
    set left [parse_factor tokens]
    while {[llength $tokens] && [lindex $tokens 0] in {* ^}} {
        set op [lindex $tokens 0]
        set tokens [lrange $tokens 1 end]
        set op [expr {$op eq "*" ? "&" : "^"}]
        set left "($left $op [parse_factor tokens])"
    }
    return $left
}

proc rev2::parse_factor {tokensName} {
    upvar $tokensName tokens
    set token [lindex $tokens 0]
    set tokens [lrange $tokens 1 end]
    if {$token eq "!"} {
        set inner [parse_factor tokens]
        return "(\$mask ^ $inner)"
    }
    if {$token eq "("} {
        set inner [parse_sum tokens]
        if {[lindex $tokens 0] ne ")"} {
            error "rev2: unbalanced function"
        }
        set tokens [lrange $tokens 1 end]
        return $inner
    }
    if {![regexp {^[A-Za-z_]} $token]} {
        error "rev2: unexpected '$token' in a cell function"
    }
    return "\$pin($token)"
}

proc rev2::function {master output} {
    variable functions
    set key $master/$output
    if {![dict exists $functions $key]} {
        set pins [get_lib_pins -quiet */$master/$output]
        if {![llength $pins]} {
            error "rev2: no Liberty pin $key"
        }
        set text [get_property [lindex $pins 0] function]
        if {$text eq ""} {
            error "rev2: $key has no function"
        }
        set tokens [tokens $text]
        dict set functions $key [parse_sum tokens]
    }
    dict get $functions $key
}

# ------------------------------------------------------------------------------
# Netlist walks
# ------------------------------------------------------------------------------

proc rev2::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc rev2::is_register {inst} {
    set master [$inst getMaster]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK CK}} {
            return 1
        }
    }
    return [$master isBlock]
}

# Combinational cells behind a set of nets, at most DEPTH cells deep.  A net
# driven by a register, a port, a macro or a tie is a source.
proc rev2::cone {nets depth} {
    set cells [dict create]
    set frontier $nets
    for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
        set next {}
        foreach net $frontier {
            set iterm [driver $net]
            if {$iterm eq ""} continue
            set inst [$iterm getInst]
            if {[is_register $inst] || [string match TIE* [[$inst getMaster] getName]]} continue
            if {[dict exists $cells [$inst getName]]} continue
            dict set cells [$inst getName] $inst
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend next [$input getNet]
                }
            }
        }
        set frontier $next
    }
    dict values $cells
}

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
# Each source gets random vectors in three blocks, with ones rare, even and
# common, so that decodes of all zeros and carries of all ones both occur.

proc rev2::start {vectors seed} {
    variable width [expr {3 * $vectors}]
    variable mask [expr {(1 << $width) - 1}]
    variable values [dict create]
    variable sources [dict create]
    variable forced [dict create]
    variable pins [dict create]
    expr {srand($seed)}
}

proc rev2::random_value {} {
    variable width
    set value 0
    set block [expr {$width / 3}]
    foreach chance {0.0625 0.5 0.9375} {
        for {set bit 0} {$bit < $block} {incr bit} {
            set value [expr {($value << 1) | (rand() < $chance)}]
        }
    }
    return $value
}

# A forced net holds its value until release, and every value is worked out
# again around it
proc rev2::force {net value} {
    variable forced
    dict set forced [$net getName] $value
    forget
}

proc rev2::release {} {
    variable forced
    set forced [dict create]
    forget
}

# An overridden input pin reads VALUE in place of its net, which tries a
# rewiring before it is made
proc rev2::override {iterm value} {
    variable pins
    dict set pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $value
}

proc rev2::clear_overrides {} {
    variable pins
    set pins [dict create]
    forget
}

# Value of a net: from the table, or by evaluating its driver, or a new
# random source.
proc rev2::value {net} {
    variable values
    variable sources
    variable forced
    variable mask
    set name [$net getName]
    if {[dict exists $forced $name]} {
        return [dict get $forced $name]
    }
    if {[dict exists $values $name]} {
        return [dict get $values $name]
    }
    set iterm [driver $net]
    set inst  [expr {$iterm eq "" ? "" : [$iterm getInst]}]
    if {$inst eq "" || [is_register $inst]} {
        if {![dict exists $sources $name]} {
            dict set sources $name [random_value]
        }
        set result [dict get $sources $name]
    } else {
        set master [[$inst getMaster] getName]
        if {[string match TIEHI* $master]} {
            set result $mask
        } elseif {[string match TIELO* $master]} {
            set result 0
        } else {
            variable pins
            array set pin {}
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    set pinName [[$input getMTerm] getName]
                    set pinNet  [$input getNet]
                    if {[dict exists $pins [$inst getName]/$pinName]} {
                        set pin($pinName) [dict get $pins [$inst getName]/$pinName]
                    } else {
                        set pin($pinName) [expr {$pinNet eq "NULL" ? 0 : [value $pinNet]}]
                    }
                }
            }
            set result [expr [function $master [[$iterm getMTerm] getName]]]
            unset pin
        }
    }
    dict set values $name $result
    return $result
}

proc rev2::forget {} {
    variable values
    set values [dict create]
}

# Cells among WITHIN that INST drives, directly or through others of them
proc rev2::fanout {inst within} {
    set found [dict create]
    set frontier [list $inst]
    while {[llength $frontier]} {
        set next {}
        foreach cell $frontier {
            foreach iterm [$cell getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach load [[$iterm getNet] getITerms] {
                    set name [[$load getInst] getName]
                    if {[$load isInputSignal] && [dict exists $within $name] && ![dict exists $found $name]} {
                        dict set found $name 1
                        if {![is_register [$load getInst]]} {
                            lappend next [$load getInst]
                        }
                    }
                }
            }
        }
        set frontier $next
    }
    dict keys $found
}

# Cells between a net and the registers and ports behind it, at most
proc rev2::depth {net} {
    set iterm [driver $net]
    if {$iterm eq "" || [is_register [$iterm getInst]]} {
        return 0
    }
    set deepest 0
    foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set deepest [expr {max($deepest, [depth [$input getNet]])}]
        }
    }
    expr {$deepest + 1}
}
