# One stub lane port register clocked straight from the clock pin, ahead of
# the tree. The clock report must refuse it.
set block [ord::get_db_block]
set port_net [[$block findBTerm clk_core] getNet]
set endpoint [lindex [get_fanout -from [get_ports {stub_a_data[0]}] -endpoints_only -flat] 0]
set register [$block findInst [get_full_name [get_property $endpoint instance]]]
[$register findITerm CLK] disconnect
[$register findITerm CLK] connect $port_net
puts "case: [$register getName] clocked from the clk_core pin"
