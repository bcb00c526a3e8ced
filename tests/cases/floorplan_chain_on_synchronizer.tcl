# Chain 1 made to end on the core reset's first stage, which leaves its own chain: its scan_out pin
# moves to that flop's Q. Written as a copy of FLOW_ODB at CASE_ODB, on which
# scripts/check_floorplan.tcl must fail.
read_db $::env(FLOW_ODB)
set block [ord::get_db_block]
set sync [$block findInst {u_core_reset.first_stage$_DFF_P_}]
set port [$block findBTerm {scan_out[1]}]
set last_net [$port getNet]
set sync_in [[$sync findITerm SCD] getNet]
set sync_out [[$sync findITerm Q] getNet]

foreach iterm [$sync_out getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    $iterm disconnect
    $iterm connect $sync_in
  }
}
[$sync findITerm SCD] disconnect
[$sync findITerm SCD] connect $last_net
$port disconnect
$port connect $sync_out
write_db $::env(CASE_ODB)
