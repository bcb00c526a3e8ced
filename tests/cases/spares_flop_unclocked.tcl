# The clock pin of the first spare flop taken off its tree. Written as a copy of FLOW_ODB at
# CASE_ODB, on which scripts/check_spares.tcl must fail.
read_db $::env(FLOW_ODB)
set flop [[ord::get_db_block] findInst spare_g000_sdfrbpq_0]
[$flop findITerm CLK] disconnect
write_db $::env(CASE_ODB)
