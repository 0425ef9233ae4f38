# Input B of NAND2 spare_12_4_nand2_0, which the ECO 3 list does not name,
# moves from its tie to the net eco3_valid_0 of the ECO 3 layout.
s/ ( spare_12_4_nand2_0 B )//
s#^\( *- eco3_valid_0\) #\1 ( spare_12_4_nand2_0 B ) #
