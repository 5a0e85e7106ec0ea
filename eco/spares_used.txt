# spare name, then the ECO and the function that it serves
spare_29_ao22_0 switch pilot_off next state, inverted
spare_29_inv_0 switch read data bit 0 or CHECKS
spare_29_inv_1 switch CHECKS write, inverted
spare_29_nor2_0 switch read data bit 0 or CHECKS, inverted
spare_29_nor2_1 switch address bits 1 and 0 of CHECKS
spare_29_nor3_0 switch CHECKS write
spare_29_sdfh_1 switch pilot_off register (CHECKS bit 0)
spare_30_nor2_0 switch CHECKS read term
spare_30_nor2_1 switch pilot_off reset
spare_31_nand3_0 switch CHECKS address select, inverted
spare_33_and2_0 switch pilot-error term gated by pilot_off
