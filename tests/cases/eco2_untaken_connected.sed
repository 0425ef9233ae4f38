# Run after eco2_spare_taken.sed. Input B of NAND2 spare_11_1_nand2_0, which
# that case's list does not name, moves from its tie to a logic net.
s/ ( spare_11_1_nand2_0 B )//
s#^\( *- u_fit_engine/_21637_\) #\1 ( spare_11_1_nand2_0 B ) #
