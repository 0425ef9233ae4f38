# AND2 u_fit_engine/_54853_ rebuilt from spares of group 11_1 in metal: the
# AOI22 with B1 and B2 left on their tie is a NAND2 of the AND2's inputs, and
# inverter 0 turns it back into the AND2 on the AND2's output net. The AND2
# stays placed with its output open.
s/ ( spare_11_1_aoi22 A1 ) ( spare_11_1_aoi22 A2 )//
s/ ( spare_11_1_inv_0 A )//
s#^\( *- u_fit_engine/_21637_\) #\1 ( spare_11_1_aoi22 A1 ) #
s#^\( *- u_fit_engine/_29533_\) #\1 ( spare_11_1_aoi22 A2 ) #
s#^\( *- u_fit_engine/_29534_ ( u_fit_engine/_54860_ A )\) ( u_fit_engine/_54853_ Y )#\1 ( spare_11_1_inv_0 Y )#

# the new net between the two
s/^NETS 80622 ;$/NETS 80623 ;/
/^END NETS$/i\
    - eco2_and2_nand ( spare_11_1_aoi22 Y ) ( spare_11_1_inv_0 A ) + USE SIGNAL ;
