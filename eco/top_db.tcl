# =============================================================================
# top_db.tcl               Released top database as the ECO top's own
# =============================================================================

# The top's netlist, placement and wiring stay as released. The database is
# read with the ECO partition's abstract, which must equal the released one,
# and written as the ECO level's own.
source flow/common.tcl
read_physical_views
read_db $::env(ECO_START_ODB)

set master [[ord::get_db] findMaster rce_slice]
if {$master eq "NULL"} { utl::error FLW 64 "top_db: no rce_slice master" }

write_db $level/final.odb
write_def $level/final.def
write_verilog $level/final.v
