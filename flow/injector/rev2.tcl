# ==============================================================================
# rev2.tcl    Revision 2 made with spare cells on the routed top
# ==============================================================================

source [file dirname [info script]]/corner_views.tcl
source [file dirname [info script]]/targets.tcl
source [file dirname [info script]]/offsets.tcl
source [file dirname [info script]]/rev2_cones.tcl
source flow/common/extract.tcl
source flow/common/scene_report.tcl

read_db $::env(REV2_START)
set ::clock_tree_built 1
read_modes {func constraints/injector_func.sdc shift constraints/injector_shift.sdc}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$target(top_layer) -clock M5-$target(top_layer)

set build   $::env(REV2_BUILD)
set reports $build/layout
file mkdir $reports
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------

proc plain {name} {
    string map {\\ ""} $name
}

# Registers whose plain name matches PATTERN, by the bit index it captures
proc registers {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [plain [$inst getName]] -> index]} {
            lappend found [list $index $inst]
        }
    }
    if {![llength $found]} {
        error "rev2: no register matches $pattern"
    }
    lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}

proc register {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [plain [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "rev2: [llength $found] registers match $pattern"
    }
    lindex $found 0
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "rev2: [plain [$inst getName]]/$pin has no net"
    }
    $iterm getNet
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mean_centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [centre $inst] cx cy
        incr x $cx
        incr y $cy
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc um {dbu} {
    format %.1f [ord::dbu_to_microns $dbu]
}

# Nets among the outputs of CELLS whose simulated value is VALUE, nearest
# to POINT first
proc nets_of_value {cells value point} {
    set found {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                if {[rev2::value $net] == $value} {
                    lappend found [list [distance [centre $inst] $point] [$net getName] $net]
                }
            }
        }
    }
    lmap entry [lsort -integer -index 0 [lsort -index 1 $found]] { lindex $entry 2 }
}

proc first_net {nets what} {
    if {![llength $nets]} {
        error "rev2: no net carries $what"
    }
    lindex $nets 0
}

# ------------------------------------------------------------------------------
# Free spare cells
# ------------------------------------------------------------------------------
# A spare is free while every input is on its group's tie net and its output
# is open.

proc spare_is_free {inst} {
    if {![regexp {^spare_(.+)_[a-z0-9]+_[0-9]+$} [$inst getName] -> group]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL" || [$net getName] ne "spare_${group}_low"} {
                return 0
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            return 0
        }
    }
    return 1
}

# Each function and the spare cells that can make it: the cell, the pins
# that take each input, and the pins held high.  Pins
# that are not named stay on the group's tie net, low.  An AOI or OAI with
# joined pins, or with an input held at its neutral value, serves as a NOR2
# or NAND2.
set spare_forms {
    INV   {{INVx2_ASAP7_75t_R   {A}                  {}}}
    BUF   {{BUFx4_ASAP7_75t_R   {A}                  {}}
           {BUFx2_ASAP7_75t_R   {A}                  {}}}
    NOR2  {{NOR2x1_ASAP7_75t_R  {A B}                {}}
           {AOI21x1_ASAP7_75t_R {{A1 A2} B}          {}}
           {AOI22x1_ASAP7_75t_R {{A1 A2} {B1 B2}}    {}}
           {OAI21x1_ASAP7_75t_R {A1 A2}              {B}}
           {OAI22x1_ASAP7_75t_R {A1 A2}              {B1 B2}}}
    NAND2 {{NAND2x1_ASAP7_75t_R {A B}                {}}
           {OAI21x1_ASAP7_75t_R {{A1 A2} B}          {}}
           {OAI22x1_ASAP7_75t_R {{A1 A2} {B1 B2}}    {}}
           {AOI22x1_ASAP7_75t_R {A1 A2}              {}}}
    OAI21 {{OAI21x1_ASAP7_75t_R {A1 A2 B}            {}}}
    AND2  {{AO22x1_ASAP7_75t_R  {A1 A2}              {}}}
    AO22  {{AO22x1_ASAP7_75t_R  {A1 A2 B1 B2}        {}}}
}
set spare_used {}

# Nearest free spare that makes FUNCTION, for the registers SERVES; it is
# taken at once and returned with its input pins
proc take_spare {function point serves what} {
    global spare_used spare_forms
    set forms [dict get $spare_forms $function]
    set taken [lmap entry $spare_used { lindex $entry 0 }]
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        set form [lsearch -inline -index 0 $forms $master]
        if {$form eq "" || ![spare_is_free $inst]} continue
        if {[lsearch -exact $taken [$inst getName]] >= 0} continue
        set reach [distance [centre $inst] $point]
        if {$best eq "" || $reach < $best_reach} {
            set best $inst
            set best_form $form
            set best_reach $reach
        }
    }
    if {$best eq ""} {
        error "rev2: no free spare makes a $function"
    }
    regexp {^spare_(.+)_[a-z0-9]+_[0-9]+$} [$best getName] -> group
    set far 0
    foreach register $serves {
        set far [expr {max($far, [distance [centre $best] [centre $register]])}]
    }
    use_spare $best $group $function $what $far
    list $best [lindex $best_form 1] [lindex $best_form 2] $group
}

proc use_spare {inst group function what far} {
    global spare_used
    lappend spare_used [list [$inst getName] $group [[$inst getMaster] getName] $function $what $far]
}

# ------------------------------------------------------------------------------
# Rewiring
# ------------------------------------------------------------------------------

set touched [dict create]

proc touch {net} {
    global touched
    dict set touched [$net getName] $net
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    $iterm connect $net
    touch $net
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "rev2: net $name exists"
    }
    touch $net
    return $net
}

# Spare inputs first, so that a spare's tie net is counted as touched
proc wire_spare {spare inputs output} {
    lassign $spare inst pins high group
    if {[llength $pins] != [llength $inputs]} {
        error "rev2: [$inst getName] takes [llength $pins] inputs, not [llength $inputs]"
    }
    $inst setDoNotTouch 0
    foreach pins_of_input $pins net $inputs {
        foreach pin $pins_of_input {
            connect $inst $pin $net
        }
    }
    foreach pin $high {
        connect $inst $pin [group_high $group]
    }
    connect $inst Y $output
    $inst setDoNotTouch 1
}

# A high net of the group, taken once for every input held high in it: a
# free INV whose input stays on the group's tie net.  The group's TIEHI is
# left alone, since it has no input, so a netlist shows it as a cell only
# once it is wired.
proc group_high {group} {
    set block [ord::get_db_block]
    set high [$block findNet rev2_${group}_high]
    if {$high ne "NULL"} {
        return $high
    }
    set inverter ""
    foreach inst [$block getInsts] {
        if {[string match spare_${group}_invx2_* [$inst getName]] && [spare_is_free $inst]
            && [lsearch -exact [lmap entry $::spare_used { lindex $entry 0 }] [$inst getName]] < 0} {
            set inverter $inst
            break
        }
    }
    if {$inverter eq ""} {
        error "rev2: group $group has no free INV to hold inputs high"
    }
    use_spare $inverter $group HIGH "inputs held high" 0
    set high [new_net rev2_${group}_high]
    $inverter setDoNotTouch 0
    connect $inverter Y $high
    $inverter setDoNotTouch 1
    return $high
}

global_route -start_incremental
rev2::start 1024 2
set mask $rev2::mask

# ------------------------------------------------------------------------------
# Saturating counters
# ------------------------------------------------------------------------------
# Each counter bit holds only an inverted output.  The incrementer's carry
# into bit 15, high unless bits 0 to 14 are all ones, is found in the cone
# by simulation, as is every net that carries the event into the counter's
# own gates.  The held enable is the event while the count is below 0xFFFF.
# Of the gate inputs that read the event, as few as keep the function move
# to the held enable, and the inputs deepest in the counter's logic stay, so
# that the carry chain is not lengthened.

set counters {
    bx_reset_count bx_reset_q
    slip_count     slip_event_q
}

# The counter's next state with the given moves tried, against EXPECTED
proc counter_correct {moves data expected} {
    rev2::clear_overrides
    foreach move $moves {
        rev2::override [lindex $move 0] [lindex $move 3]
    }
    set correct 1
    foreach net $data value $expected {
        if {[rev2::value $net] != $value} {
            set correct 0
        }
    }
    rev2::clear_overrides
    return $correct
}

proc copies_event {net event_value} {
    global mask
    set value [rev2::value $net]
    expr {$value == $event_value || $value == ($mask ^ $event_value)}
}

set plans [dict create]
set reserved [dict create]
foreach {counter event} $counters {
    set bits      [registers "^u_slot_sched\\.${counter}\\\[(\\d+)\\\]"]
    set event_reg [register "^u_slot_sched\\.${event}\\$"]
    if {[llength $bits] != 16} {
        error "rev2: $counter has [llength $bits] bits"
    }
    set point    [mean_centre $bits]
    set data     [lmap bit $bits { pin_net $bit D }]
    set inverted [lmap bit $bits { pin_net $bit QN }]
    set cells    [rev2::cone $data 16]
    set event_n  [pin_net $event_reg QN]
    set event_value [expr {$mask ^ [rev2::value $event_n]}]

    # Full count, and the longest prefix of the incrementer's own OR ripple
    # that comes no later than a tree of the same bits would.  The prefix
    # over bits 0 to K is high unless they are all ones.
    set full_value $mask
    foreach net $inverted {
        set full_value [expr {$full_value & ($mask ^ [rev2::value $net])}]
    }
    set prefix ""
    for {set last 14} {$last >= 2 && $prefix eq ""} {incr last -1} {
        set prefix_value 0
        foreach net [lrange $inverted 0 $last] {
            set prefix_value [expr {$prefix_value | [rev2::value $net]}]
        }
        foreach net [nets_of_value $cells $prefix_value $point] {
            if {[rev2::depth $net] <= int(ceil(log($last + 1) / log(2)))} {
                set prefix $net
                break
            }
        }
    }
    if {$prefix eq ""} {
        error "rev2: $counter has no early prefix of its carry"
    }
    set prefix_bits [expr {$last + 2}]
    set held_value [expr {$event_value & ($mask ^ $full_value)}]

    # Gates that serve this counter alone.  A plain copy of the event is
    # left out, so that each gate that reads it is a choice of its own.
    set own [dict create]
    foreach bit $bits {
        dict set own [$bit getName] 1
    }
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst $cells {
            if {[dict exists $own [$inst getName]]} continue
            set alone 1
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                if {[copies_event [$iterm getNet] $event_value]} {
                    set alone 0
                }
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isInputSignal] && ![dict exists $own [[$load getInst] getName]]} {
                        set alone 0
                    }
                }
            }
            if {$alone} {
                dict set own [$inst getName] 1
                set changed 1
            }
        }
    }

    # Nets from outside that the counter's gates read and that depend on
    # the event: the event, its inverse, or either anded with one other net
    set boundary [dict create]
    foreach name [dict keys $own] {
        set inst [$block findInst $name]
        if {[lsearch -exact $bits $inst] >= 0} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            set driver [rev2::driver $net]
            if {$driver ne "" && [dict exists $own [[$driver getInst] getName]]} continue
            dict lappend boundary [$net getName] $iterm
        }
    }
    rev2::force $event_n 0
    set when_high [dict map {name loads} $boundary { rev2::value [$block findNet $name] }]
    rev2::force $event_n $mask
    set when_low [dict map {name loads} $boundary { rev2::value [$block findNet $name] }]
    rev2::release

    set event_true ""
    set moves {}
    dict for {name loads} $boundary {
        if {[dict get $when_high $name] == [dict get $when_low $name]} continue
        set net [$block findNet $name]
        set value [rev2::value $net]
        set other ""
        if {$value == $event_value} {
            set polarity true
            set event_true $net
        } elseif {$value == ($mask ^ $event_value)} {
            set polarity inverted
        } else {
            set driver [rev2::driver $net]
            set inputs [lmap iterm [[$driver getInst] getITerms] {
                expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
            }]
            if {[llength $inputs] != 2} {
                error "rev2: $counter reads $name, a function of $event that is not a plain and"
            }
            lassign $inputs first second
            foreach {event_side other} [list $first $second $second $first] {
                if {[copies_event $event_side $event_value]} break
            }
            set side [rev2::value $event_side]
            if {$value != ($side & [rev2::value $other])} {
                error "rev2: $counter reads $name, a function of $event that is not a plain and"
            }
            set polarity [expr {$side == $event_value ? "true" : "inverted"}]
        }
        foreach load $loads {
            set replacement [expr {$polarity eq "true" ? $held_value : ($mask ^ $held_value)}]
            if {$other ne ""} {
                set replacement [expr {$replacement & [rev2::value $other]}]
            }
            lappend moves [list $load $polarity $other $replacement]
        }
    }
    if {![llength $moves]} {
        error "rev2: no gate of $counter reads $event"
    }

    # Next state before the change, with the event and with it held low,
    # and the next state that revision 2 asks for
    set before [lmap net $data { rev2::value $net }]
    rev2::force $event_n $mask
    set idle [lmap net $data { rev2::value $net }]
    rev2::release
    set expected [lmap old $before held $idle { expr {($full_value & $held) | (($mask ^ $full_value) & $old)} }]

    # Fewest moves: every move on first, then each left out in turn, the
    # gate with the most of the counter's logic behind it first
    if {![counter_correct $moves $data $expected]} {
        error "rev2: $counter does not saturate with every event input moved"
    }
    set ranked {}
    foreach move $moves {
        set behind [llength [rev2::fanout [[lindex $move 0] getInst] $own]]
        lappend ranked [list $behind [plain [[[lindex $move 0] getInst] getName]] $move]
    }
    set chosen $moves
    foreach entry [lsort -integer -decreasing -index 0 [lsort -index 1 $ranked]] {
        set move [lindex $entry 2]
        set trial [lsearch -all -inline -exact -not $chosen $move]
        if {[counter_correct $trial $data $expected]} {
            set chosen $trial
        }
    }

    if {$prefix_bits != 9 || $event_true eq ""} {
        error "rev2: $counter needs a prefix over bits 0 to 8 and a true event, the gate plan has no other form"
    }
    set keys {}
    foreach move $chosen {
        lassign $move load polarity other
        if {$other ne "" && [lsearch -exact $keys "$polarity [$other getName]"] < 0} {
            lappend keys "$polarity [$other getName]"
        }
    }
    puts "rev2: $counter: prefix [$prefix getName] over bits 0 to 8,\
          [llength $chosen] of [llength $moves] event inputs to move"
    dict set plans $counter [dict create bits $bits point $point data $data expected $expected \
        event_true $event_true inverted $inverted prefix $prefix \
        chosen $chosen keys $keys]
}

# ------------------------------------------------------------------------------
# Spares for both counters
# ------------------------------------------------------------------------------
# Each counter's held enable comes from eight gates over bits 9 to 15 and
# the prefix P of bits 0 to 8, which comes last and so joins at the end:
#   A = q9 & q10, B = q11 & q12, C = q13 & q14    NOR2 of inverted outputs
#   D = !(A & B)                                  NAND2
#   F = !D & q15                                  NOR2 (D, QN15)
#   X = !(F & C), low when bits 9 to 15 are ones  NAND2
#   held = event & (P | X)                        AO22 (P, event, X, event)
#   held_n = !held                                INV
# and one AO22 for each and of the event with another net.  Spares are
# taken for both counters together, the gates nearest the end first, so
# that a farther group, if one is needed, gets the ands, whose paths are
# short.

set roles {held AO22 held_n INV upper_n NAND2 upper NOR2 lower_n NAND2 pair2 NOR2 pair1 NOR2 pair0 NOR2}
dict for {counter plan} $plans {
    set order $roles
    foreach key [dict get $plan keys] {
        lappend order and[llength $order] AND2
    }
    dict set plans $counter roles $order
}
set longest [tcl::mathfunc::max {*}[lmap {counter plan} $plans { llength [dict get $plan roles] }]]
for {set index 0} {$index < $longest} {incr index 2} {
    dict for {counter plan} $plans {
        lassign [lrange [dict get $plan roles] $index [expr {$index + 1}]] role function
        if {$role eq ""} continue
        dict set reserved $counter $role \
            [take_spare $function [dict get $plan point] [dict get $plan bits] $counter]
    }
}

# ------------------------------------------------------------------------------
# Held enables and the moves
# ------------------------------------------------------------------------------

dict for {counter plan} $plans {
    dict with plan {}
    set spares [dict get $reserved $counter]
    foreach role {pair0 pair1 pair2 lower_n upper upper_n held held_n} {
        set gate_net($role) [new_net rev2_${counter}_$role]
    }
    foreach role {pair0 pair1 pair2} low {9 11 13} {
        wire_spare [dict get $spares $role] [lrange $inverted $low [expr {$low + 1}]] $gate_net($role)
    }
    wire_spare [dict get $spares lower_n] [list $gate_net(pair0) $gate_net(pair1)] $gate_net(lower_n)
    wire_spare [dict get $spares upper]   [list $gate_net(lower_n) [lindex $inverted 15]] $gate_net(upper)
    wire_spare [dict get $spares upper_n] [list $gate_net(upper) $gate_net(pair2)] $gate_net(upper_n)
    wire_spare [dict get $spares held]    [list $prefix $event_true $gate_net(upper_n) $event_true] $gate_net(held)
    wire_spare [dict get $spares held_n]  [list $gate_net(held)] $gate_net(held_n)
    set held   $gate_net(held)
    set held_n $gate_net(held_n)

    set anded [dict create]
    foreach key $keys role [lsearch -all -inline -glob [dict keys $spares] and*] {
        lassign $key polarity other_name
        set output [new_net rev2_${counter}_[expr {$polarity eq "true" ? "held" : "held_n"}]_and[dict size $anded]]
        wire_spare [dict get $spares $role] [list [expr {$polarity eq "true" ? $held : $held_n}] \
            [$block findNet $other_name]] $output
        dict set anded $key $output
    }
    foreach move $chosen {
        lassign $move load polarity other
        if {$other eq ""} {
            set destination [expr {$polarity eq "true" ? $held : $held_n}]
        } else {
            set destination [dict get $anded "$polarity [$other getName]"]
        }
        puts "rev2: $counter: [plain [[$load getInst] getName]]/[[$load getMTerm] getName] moves from\
              [[$load getNet] getName] to [$destination getName]"
        connect [$load getInst] [[$load getMTerm] getName] $destination
    }

    # Next state after the change, simulated on the rewired netlist
    rev2::forget
    foreach net_of_bit $data value $expected {
        if {[rev2::value $net_of_bit] != $value} {
            error "rev2: $counter next state differs from the plan at [$net_of_bit getName]"
        }
    }
    puts "rev2: $counter: next state simulated at [expr {3 * 1024}] vectors, holds at 0xFFFF"
}

# ------------------------------------------------------------------------------
# ID register
# ------------------------------------------------------------------------------
# Bits 0 and 1 of word 0 change.  Word 0 has no decode of its own in the
# read multiplexer, but (word[9:2] not zero) and (word[1:0] not zero) do.

set read_bits [registers {^u_apb_regs\.apb_prdata\[([01])\]}]
set point [mean_centre $read_bits]
set data  [lmap bit $read_bits { pin_net $bit D }]
set cells [rev2::cone $data 16]

proc port_value {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "rev2: no port $name"
    }
    rev2::value [$bterm getNet]
}

set high_value 0
for {set index 4} {$index <= 11} {incr index} {
    set high_value [expr {$high_value | [port_value "apb_paddr\[$index\]"]}]
}
set low_value [expr {[port_value "apb_paddr\[2\]"] | [port_value "apb_paddr\[3\]"]}]
set strobe_value [expr {[port_value apb_psel] & ($mask ^ [port_value apb_pwrite])}]
set word0_value [expr {$mask ^ ($high_value | $low_value)}]

set high [first_net [nets_of_value $cells $high_value $point] "word\[9:2\] not zero"]
set low  [first_net [nets_of_value $cells $low_value $point] "word\[1:0\] not zero"]
lassign $data bit0_old bit1_old
set bit0_value [rev2::value $bit0_old]
set bit1_value [rev2::value $bit1_old]

# Bit 0's old next value is the read strobe wherever word 0 is read, and it
# comes late enough for hold, which the strobe itself does not in shift
# mode, where the ports are timed against scan_clk.
if {($bit0_value & $word0_value) != ($strobe_value & $word0_value)} {
    error "rev2: bit 0 of word 0 does not read as the read strobe"
}
set word0  [new_net rev2_id_word0]
set bit1   [new_net rev2_id_bit1]
set bit0_n [new_net rev2_id_bit0_n]
set bit0   [new_net rev2_id_bit0]
wire_spare [take_spare NOR2  $point $read_bits "ID word 0"] [list $high $low] $word0
wire_spare [take_spare AO22  $point $read_bits "ID bit 1"]  [list $word0 $bit0_old $bit1_old $bit1_old] $bit1
wire_spare [take_spare OAI21 $point $read_bits "ID bit 0"]  [list $high $low $bit0_old] $bit0_n
wire_spare [take_spare INV   $point $read_bits "ID bit 0"]  [list $bit0_n] $bit0
connect [lindex $read_bits 0] D $bit0
connect [lindex $read_bits 1] D $bit1
puts "rev2: ID: decodes [$high getName] and [$low getName]"

rev2::forget
if {[rev2::value $bit0] != ($bit0_value & ($mask ^ $word0_value))
    || [rev2::value $bit1] != ($bit1_value | ($word0_value & $strobe_value))} {
    error "rev2: read data of word 0 differs from the plan"
}
puts "rev2: ID: read data simulated at [expr {3 * 1024}] vectors, word 0 reads 0x534E4A32"

# ------------------------------------------------------------------------------
# Spares used
# ------------------------------------------------------------------------------
# A spare's reach is the distance from its centre to the farthest register
# that it serves.

set table [open $build/spares_used.tsv w]
puts $table "cell\tgroup\tmaster\tfunction\tserves\treach_um"
foreach entry $spare_used {
    lassign $entry name group master function what far
    puts $table "$name\t$group\t$master\t$function\t$what\t[um $far]"
    puts [format "rev2: spare %-28s group %-9s %-20s as %-5s for %-16s %6s um from its farthest register" \
        $name $group $master $function $what [um $far]]
}
close $table

# ------------------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------------------

dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "rev2: [dict size $touched] nets routed again: [lsort [dict keys $touched]]"
set nets_file [open $build/nets_rerouted.txt w]
puts $nets_file [join [lsort [dict keys $touched]] \n]
close $nets_file

global_route -end_incremental
detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer    $target(top_layer) \
    -output_drc           $reports/drc.rpt \
    -verbose              1

# ------------------------------------------------------------------------------
# Fill, database, DEF and netlist
# ------------------------------------------------------------------------------
# No cell moved, so the fill of release 1.1 stands and a new fill pass
# finds no gap.

set fill_cells {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
global_connect
check_placement
detailed_route -check_only -output_drc $reports/final_drc.rpt

write_db  $build/final.odb
write_def $build/final.def

set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $build/final.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

extract_routed $reports/final.spef
report_scenes  $reports
report_offsets $reports/offsets.txt {SS FF}
