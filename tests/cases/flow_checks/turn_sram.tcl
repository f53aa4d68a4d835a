# Bad layout for the CI gate: bank A's lower SRAM turned R90 in a copy of the stitched strip
read_db build/tpg_strip/5_scan_stitch.odb
set sram [[ord::get_db_block] findInst u_coef_read.u_bank_a.u_lo]
$sram setPlacementStatus PLACED
$sram setOrient R90
$sram setPlacementStatus FIRM
file mkdir /tmp/tpg_bad/reports
write_db /tmp/tpg_bad/5_scan_stitch.odb
