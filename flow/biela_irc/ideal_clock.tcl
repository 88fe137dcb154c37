# Tile clock pins ahead of the strip until the tree is built
# Before the tree every clock pin is ideal, at 0, while the tile's views
# count the tile's own tree from its pin. We put the tile pins ahead by the
# difference of the two targets, so that placement times the paths across
# the tile edge as the tree will clock them. Port delays count from the
# strip's registers, as they will.
set lead [expr { $::env(TOP_TILE_ARRIVAL) - $::env(TOP_STRIP_ARRIVAL) }]
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] eq "irc_tile" } {
    set_clock_latency $lead [get_pins [$inst getName]/$::env(TOP_CLOCK_PORT)]
  }
}
