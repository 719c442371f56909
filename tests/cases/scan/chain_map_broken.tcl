# One flop of tm_qsched loses its scan input, which cuts its chain in two
read_db $::env(CASE_INPUT)
set flop [[ord::get_db_block] findInst {u_queues.tag\[117\]$_SDFFE_PN0P_}]
if {$flop eq "NULL"} {
    puts "case: flop not found"
    exit 1
}
[$flop findITerm SI] disconnect
write_db $::env(CASE_OUTPUT)
