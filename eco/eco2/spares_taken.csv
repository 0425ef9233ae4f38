spare,tied,function
spare_0_1_nand2_0,,haddr[9] or haddr[11]
spare_0_1_nand2_1,,haddr[13] or haddr[15]
spare_0_1_nor2_0,,not haddr[9] haddr[11] haddr[13] haddr[15]
spare_0_1_aoi22,B1 B2,not the high half of the alias decode
spare_0_2_nand2_0,,haddr[10] or haddr[12]
spare_0_2_nor2_0,,haddr[8] and not haddr[10] haddr[12]
spare_0_2_nor2_1,,haddr[7] and haddr[6]
spare_0_2_nand2_1,,not the low half of the alias decode
spare_0_1_nor2_1,,alias (haddr[15:6] is 0x007)
spare_2_1_buf,,alias repeater
spare_4_1_buf,,alias repeater
spare_6_1_buf,,alias repeater
spare_8_1_buf,,alias repeater
spare_9_1_inv_0,,stage
spare_10_1_nand2_0,,not (stage and alias)
spare_10_1_inv_0,,not the write strobe
spare_10_1_nand2_1,,write strobe or stage and alias
spare_10_1_inv_1,,access_mapped
spare_10_1_nor2_0,,not (access_mapped or alias)
