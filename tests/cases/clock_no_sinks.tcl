read_db $::env(FLOW_DB)
set block [ord::get_db_block]

# axi_clk cut from its tree at the port, so that it reaches no sink
set net [[$block findBTerm axi_clk] getNet]
foreach load [$net getITerms] {
  $load disconnect
}
write_db $::env(FLOW_BAD_DB)
