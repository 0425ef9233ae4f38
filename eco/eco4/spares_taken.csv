spare,tied,function
spare_14_4_inv_0,,lane_oldest_valid[0]
spare_14_4_inv_1,,lane_oldest_valid[1]
spare_14_4_inv_2,,lane_oldest[1][0]
spare_6_4_inv_0,,lane_oldest[0][0]
spare_8_4_inv_0,,repeater of lane_oldest[0][0] inverted
spare_10_4_inv_0,,repeater of lane_oldest[0][0]
spare_12_4_inv_0,,repeater of lane_oldest[0][0] inverted
spare_14_4_inv_3,,lane_oldest[0][0]
spare_14_4_nand2_0,,lane_oldest_valid[1] or lane_oldest[0][0]
spare_14_4_nand2_1,,lane_oldest_valid[1] or not lane_oldest[0][0]
spare_14_4_aoi22,,not the odd slot claim of the oldest event
spare_12_4_aoi22,,not the even slot claim of the oldest event
spare_14_4_nor2_0,,odd slot claim and rst_n into target_odd_valid
spare_14_4_nor2_1,,even slot claim and rst_n into target_valid
spare_14_4_sdff,SE SI,target_odd_valid
spare_14_4_buf,,not target_odd_valid toward both sides
spare_12_4_buf,,repeater toward layers 0 to 2
spare_10_4_buf,,repeater toward layers 0 to 2
spare_8_4_buf,,repeater toward layers 0 to 2
spare_6_4_buf,,repeater toward layers 0 to 2
spare_16_4_nor2_0,,target_odd_valid and rst_n beside layers 3 to 5
spare_16_4_inv_0,,odd claim of layers 3 to 5
spare_4_4_nor2_0,,target_odd_valid and rst_n beside layers 0 to 2
spare_4_4_inv_0,,odd claim of layers 0 to 2
spare_0_2_inv_0,,not haddr[2]
spare_0_2_aoi22,,not ahb_hrdata[1] D with ID bit 1 set
spare_0_2_inv_1,,ahb_hrdata[1] D
spare_14_3_nor2_0,,both lanes valid
spare_14_3_nor2_1,,target_odd_valid and not both lanes valid
spare_14_3_aoi22,,target_valid and not both lanes valid
spare_14_4_oai22,,even slot claim
spare_14_3_oai22,,odd slot claim
spare_14_3_inv_0,,not the even slot claim
spare_14_3_inv_1,,not the odd slot claim
