# The spliced DEF becomes the database that the flow's final report and GDS
# steps read.
foreach lef $::env(MECO_LEFS) {
  read_lef $lef
}
read_def $::env(MECO_DIR)/final.def
write_db $::env(MECO_DIR)/6_1_fill.odb
