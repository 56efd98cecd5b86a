0,/^ +INVx1_ASAP7_75t_R /s//  BUFx2_ASAP7_75t_R /
