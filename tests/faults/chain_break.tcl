# ============================================================================
# chain_break.tcl    Bad input for the chain trace: one SI disconnected
# ============================================================================

# The SI of the first scan flop in the block is left
# unconnected, so its chain stops there and the rest of it is on no chain.
read_db $::env(DB)

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        puts "chain_break: SI of [$inst getName] disconnected"
        break
    }
}
write_db $::env(BAD_DB)
