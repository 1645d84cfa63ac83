# ==============================================================================
# hold_cells.tcl    Hold buffer share of one stage's database
# ==============================================================================
# Cells are counted as check_cells.tcl counts them on the final DEF, so a
# tree stage's share compares with the routed one.

source flow/common/kit.tcl

read_db $::env(CELLS_DB)

set prefix $::env(HOLD_PREFIX)
set block  [ord::get_db_block]
set cells  0
set area   0.0
set holds  0
set hold_area 0.0
set spare_area 0.0

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
        continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
        incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
        continue
    }
    set size [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $size}]
        continue
    }
    incr cells
    set area [expr {$area + $size}]
    if {[string match $prefix* [$inst getName]]} {
        incr holds
        set hold_area [expr {$hold_area + $size}]
    }
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
puts [format "hold_cells: %d cells, %.1f um2, %d hold buffers, %.1f um2 (%.2f%%), spares %.1f um2, core %.1f%% full" \
          $cells $area $holds $hold_area [expr {100.0 * $hold_area / $area}] $spare_area \
          [expr {100.0 * ($area + $spare_area) / $core_area}]]
