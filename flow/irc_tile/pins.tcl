# Tile pins: stack buses on the north and south edges, clock and static inputs on the west edge
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

proc bit_order {name} {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} { return [list $base $bit] }
    return [list $name -1]
}

proc track_above {x offset pitch} {
    expr {$offset + ceil(($x - $offset) / $pitch - 1e-9) * $pitch}
}

# North pins and their south partners
# Each bus bit leaves the tile on the north edge right above where it entered on the south, so
# that the tiles of a stack join by straight wires. Broadcast first, then return.
# Scan pair t stands over the middle of chain t's column.
set partner_prefix [split [join $::env(PIN_PARTNERS) :] :]
set pairs {}
set scan_pairs {}
foreach {north_prefix south_prefix} $partner_prefix {
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[string match "${north_prefix}*" $name]} { lappend names [list {*}[bit_order $name] $name] }
    }
    foreach entry [lsort -index 0 [lsort -index 1 -integer $names]] {
        set north [lindex $entry 2]
        set south $south_prefix[string range $north [string length $north_prefix] end]
        if {[$block findBTerm $south] eq "NULL"} { error "pins: $north has no partner $south" }
        if {$north_prefix eq "scan_in"} {
            lappend scan_pairs [list $north $south]
        } else {
            lappend pairs [list $north $south]
        }
    }
}
set chains [llength $scan_pairs]
set total [expr {[llength $pairs] + $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set pairs [linsert $pairs [expr {int(($chain + 0.5) * $total / $chains)}] [lindex $scan_pairs $chain]]
}

# Free slots between the straps
# Slots lie on every fourth M5 track, clear of the straps by PIN_STRAP_CLEARANCE.
set edge_layer $::env(PIN_LAYER_EDGE)
set pitch $::env(PIN_PITCH)
set clearance $::env(PIN_STRAP_CLEARANCE)
set tech_layer [[ord::get_db_tech] findLayer $edge_layer]
set track_grid [$block findTrackGrid $tech_layer]
set track_offset [ord::dbu_to_microns [lindex [$track_grid getGridX] 0]]
set track_pitch [ord::dbu_to_microns [expr {[lindex [$track_grid getGridX] 1] - [lindex [$track_grid getGridX] 0]}]]
set straps {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $tech_layer} continue
            lappend straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
        }
    }
}
set straps [lsort -unique -real -index 0 $straps]
set edges [list [list -1 [expr {$clearance}]]]
foreach strap $straps { lappend edges $strap }
lappend edges [list [expr {$die_width - $clearance}] [expr {$die_width + 1}]]
set slots {}
for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set low [expr {[lindex $edges $i 1] + $clearance}]
    set high [expr {[lindex [lindex $edges $i+1] 0] - $clearance}]
    for {set x [track_above $low $track_offset $track_pitch]} {$x <= $high + 1e-9} {set x [expr {$x + $pitch}]} {
        lappend slots $x
    }
}
if {[llength $slots] < [llength $pairs]} {
    error "pins: [llength $pairs] pin pairs but only [llength $slots] slots between the straps"
}
puts "pins: [llength $pairs] north-south pairs in [llength $slots] slots between [llength $straps] straps"

# Pairs spread evenly over the slots
set length $::env(PIN_LENGTH)
set width [ord::dbu_to_microns [$tech_layer getWidth]]
set count [llength $pairs]
for {set i 0} {$i < $count} {incr i} {
    set x [lindex $slots [expr {int($i * [llength $slots] / $count)}]]
    lassign [lindex $pairs $i] north south
    place_pin -pin_name $north -layer $edge_layer -location [list $x $die_height] -pin_size [list $width $length] -force_to_die_boundary
    place_pin -pin_name $south -layer $edge_layer -location [list $x 0] -pin_size [list $width $length] -force_to_die_boundary
}

# West edge
# The clock sits at the middle of the edge, where the array's tree arrives. The other pins
# stand beside it, alternately above and below.
set side_layer $::env(PIN_LAYER_SIDE)
set side_tech_layer [[ord::get_db_tech] findLayer $side_layer]
set side_grid [$block findTrackGrid $side_tech_layer]
set side_offset [ord::dbu_to_microns [lindex [$side_grid getGridY] 0]]
set side_pitch [ord::dbu_to_microns [expr {[lindex [$side_grid getGridY] 1] - [lindex [$side_grid getGridY] 0]}]]
set side_width [ord::dbu_to_microns [$side_tech_layer getWidth]]
set middle [track_above [expr {$die_height / 2}] $side_offset $side_pitch]
set placed [concat {*}$pairs]
set others {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq "clk" || $name in $placed} continue
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend others [list {*}[bit_order $name] $name]
}
place_pin -pin_name clk -layer $side_layer -location [list 0 $middle] -pin_size [list $length $side_width] -force_to_die_boundary
set step 1
foreach entry [lsort -index 0 [lsort -index 1 -integer $others]] {
    set offset [expr {($step + 1) / 2 * $::env(SIDE_PIN_SPACING) * ($step % 2 ? 1 : -1)}]
    place_pin -pin_name [lindex $entry 2] -layer $side_layer -location [list 0 [expr {$middle + $offset}]] \
        -pin_size [list $length $side_width] -force_to_die_boundary
    incr step
}
