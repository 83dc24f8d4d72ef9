read_db $::env(STAGE_IN)

# the reference ties the scan outputs low, so both sides leave them out
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    if {[string match scan_out* [$port getName]]} {
        $port disconnect
        odb::dbBTerm_destroy $port
    }
}
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL} $::env(NETLIST)
