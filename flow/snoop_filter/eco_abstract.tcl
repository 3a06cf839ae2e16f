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

# DEF carries no core area, and one read from it is the rows' outline, which at the top is the spine
# alone (signoff_top_revb_5 read a core of 15,988 um2 for 98,535). The routed top's own core area,
# which the ECO writes beside its DEF, is set again.
set core_file [open $::env(RESULTS_DIR)/6_1_eco.core]
lassign [split [string trim [read $core_file]]] x_min y_min x_max y_max
close $core_file
set core [odb::Rect]
$core init $x_min $y_min $x_max $y_max
[ord::get_db_block] setCoreArea $core
write_db $::env(RESULTS_DIR)/6_1_fill.odb
