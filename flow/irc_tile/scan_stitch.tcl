# Scan chains by location
# The flops are split into SCAN_CHAINS columns from west to east. Chain t runs through column t
# from the north edge to the south edge, row by row in alternate directions, from scan_in[t] to
# scan_out[t]. ASAP7's scan flops give QN only, so each flop inverts the shifted data.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# First placement
# The pins are placed with the grid, so the flow skips its own placement without them. We place
# once here, with the pins, to find where each flop lies.
global_placement -density $::env(PLACE_DENSITY)

set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

# Spare cells
# The clusters stand on a 3 x 3 grid over the core, so that every row lies within 20 um of one.
# They are made here, before the flops are collected, so that their flops join the chains.
source $::env(PROJECT_DIR)/flow/spares.tcl
set spare_plan [spare_plan $::env(SPARE_PLAN)]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set spare_centers {}
for {set row 0} {$row < 3} {incr row} {
    for {set column 0} {$column < 3} {incr column} {
        set x [expr {([$core xMin] + ($column + 0.5) * [$core dx] / 3.0) / $dbu}]
        set y [expr {([$core yMin] + ($row + 0.5) * [$core dy] / 3.0) / $dbu}]
        dict set spare_centers g[expr {3 * $row + $column}] [list $x $y]
    }
}
spare_cells $spare_plan $spare_centers

proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "scan: no port $name" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {![$inst isPlaced]} { error "scan: [$inst getName] is not placed" }
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
}
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
if {$total < $chains} { error "scan: only $total scan flops for $chains chains" }

for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set column {}
    foreach flop [lrange $flops $first $last] {
        lassign $flop x y inst
        set row [expr {$y / $row_height}]
        lappend column [list [expr {-$row}] [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set column [lsort -integer -index 1 $column]
    set column [lsort -integer -index 0 $column]

    # scan_in to the first flop, each QN to the next SI
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach entry $column {
        set inst [lindex $entry 2]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
            $output connect $previous
        }
    }

    # Last QN to scan_out, in place of the tie that the source holds it at
    if {[llength [$previous getBTerms]]} {
        error "scan: the last flop of chain $chain already drives a port"
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$port getNet]
    $port disconnect
    $port connect $previous
    if {$tie_net ne "NULL" && ![llength [$tie_net getBTerms]]} {
        set ties {}
        set loads 0
        foreach iterm [$tie_net getITerms] {
            if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                lappend ties [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {!$loads} {
            foreach tie $ties { odb::dbInst_destroy $tie }
            odb::dbNet_destroy $tie_net
        }
    }
    puts "scan: chain $chain has [llength $column] flops, from [[lindex $column 0 2] getName] to [[lindex $column end 2] getName]"
}
