# Input B of NAND2 spare_14_3_nand2_0, which the ECO 4 list does not name,
# moves from its tie to the net eco4_both_valid of the ECO 4 layout.
s/ ( spare_14_3_nand2_0 B )//
s#^\( *- eco4_both_valid\) #\1 ( spare_14_3_nand2_0 B ) #
