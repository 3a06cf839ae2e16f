# PARTITION ABSTRACT
# The routed top holds an earlier abstract of the partition, whose obstructions end 72 nm lower than
# those of the abstract written from the routed partition. The layout is therefore read again from
# DEF against the present abstract, so that the database and the delivered LEF agree.
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_1_eco.def
write_db $::env(RESULTS_DIR)/6_1_fill.odb
