revision,instance,cell,cluster,term
base13,spare_c00_aoi,sg13g2_a21oi_2,spare_c00,read_data_8
base13,spare_c00_inv1,sg13g2_inv_2,spare_c00,read_data_3
base13,spare_c00_inv2,sg13g2_inv_2,spare_c00,read_data_9
base13,spare_c00_mux,sg13g2_mux2_2,spare_c00,request_open
base13,spare_c00_nand2,sg13g2_nand2_2,spare_c00,clear_write_n
base13,spare_c00_nor2,sg13g2_nor2_2,spare_c00,address_bits_1_0_zero
base13,spare_c00_oai,sg13g2_o21ai_1,spare_c00,stall_kept_n
base13,spare_c03_nand2,sg13g2_nand2_2,spare_c03,offered_twice_n
base13,spare_c03_xor,sg13g2_xor2_1,spare_c03,pointer_moved
base13,spare_c39_aoi,sg13g2_a21oi_2,spare_c39,access_low_address_n
base13,spare_c39_inv1,sg13g2_inv_2,spare_c39,address_high_zero
base13,spare_c39_mux,sg13g2_mux2_2,spare_c39,write_low_address
base13,spare_c39_nand2,sg13g2_nand2_2,spare_c39,address_high_nonzero
base13,spare_c39_nor2,sg13g2_nor2_2,spare_c39,address_bits_5_4_zero
base13,spare_c47_aoi,sg13g2_a21oi_2,spare_c47,read_data_3_n
base13,spare_c47_flop,sg13g2_sdfrbpq_1,spare_c47,SOFT_STALL register
base13,spare_c47_inv1,sg13g2_inv_2,spare_c47,read_data_8_kept_n
base13,spare_c47_inv2,sg13g2_inv_2,spare_c47,address_bit_0_zero
base13,spare_c47_mux,sg13g2_mux2_2,spare_c47,status_stall
base13,spare_c47_nand2,sg13g2_nand2_2,spare_c47,status_address_n
base13,spare_c47_nor2,sg13g2_nor2_2,spare_c47,address_bits_3_2_zero
base13,spare_c47_oai,sg13g2_o21ai_1,spare_c47,stall_next
base13,spare_c74_aoi,sg13g2_a21oi_2,spare_c74,read_data_9_n
base13,spare_c74_nor2,sg13g2_nor2_2,spare_c74,read_low_address
eco13,spare_c00_aoi,sg13g2_a21oi_2,spare_c00,read_data_9_n
eco13,spare_c00_inv1,sg13g2_inv_2,spare_c00,read_data_3
eco13,spare_c00_inv2,sg13g2_inv_2,spare_c00,read_data_9
eco13,spare_c00_mux,sg13g2_mux2_2,spare_c00,request_open
eco13,spare_c00_nand2,sg13g2_nand2_2,spare_c00,clear_write_n
eco13,spare_c00_nor2,sg13g2_nor2_2,spare_c00,address_bits_1_0_zero
eco13,spare_c00_oai,sg13g2_o21ai_1,spare_c00,stall_kept_n
eco13,spare_c03_nand2,sg13g2_nand2_2,spare_c03,offered_twice_n
eco13,spare_c03_xor,sg13g2_xor2_1,spare_c03,pointer_moved
eco13,spare_c39_aoi,sg13g2_a21oi_2,spare_c39,access_low_address_n
eco13,spare_c39_inv1,sg13g2_inv_2,spare_c39,address_high_zero
eco13,spare_c39_mux,sg13g2_mux2_2,spare_c39,write_low_address
eco13,spare_c39_nand2,sg13g2_nand2_2,spare_c39,address_high_nonzero
eco13,spare_c39_nor2,sg13g2_nor2_2,spare_c39,address_bits_5_4_zero
eco13,spare_c47_aoi,sg13g2_a21oi_2,spare_c47,read_data_3_n
eco13,spare_c47_flop,sg13g2_sdfrbpq_1,spare_c47,SOFT_STALL register
eco13,spare_c47_inv2,sg13g2_inv_2,spare_c47,address_bit_0_zero
eco13,spare_c47_mux,sg13g2_mux2_2,spare_c47,status_stall
eco13,spare_c47_nand2,sg13g2_nand2_2,spare_c47,status_address_n
eco13,spare_c47_nor2,sg13g2_nor2_2,spare_c47,address_bits_3_2_zero
eco13,spare_c47_oai,sg13g2_o21ai_1,spare_c47,stall_next
eco13,spare_c74_nor2,sg13g2_nor2_2,spare_c74,read_low_address
