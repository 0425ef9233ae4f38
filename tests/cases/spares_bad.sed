# Spare groups broken three ways: a group loses its XOR2, an inverter of
# another turns LVT, and a NAND2 input of a third moves to the supply
/^ *- spare_5_1_xor2 /d
s/^\( *- spare_6_1_inv_0 \)INVx1_ASAP7_75t_R/\1INVx1_ASAP7_75t_L/
/^ *- VDD ( PIN VDD )/s/( \* VDD )/( * VDD ) ( spare_7_1_nand2_0 A )/
