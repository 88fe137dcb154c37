# Reads the ECO's routed DEF with the design's LEFs and writes it as the database from which the
# flow's final stages go on (the ECO variant's 6_1_fill.odb)
# Inputs (environment): ECO_LEFS (technology LEF first), ECO_DEF, ECO_ODB
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
puts "eco_db: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
write_db $::env(ECO_ODB)
