kind,unit,start,end,endpoints,worst_ps,tns_ps
macro,u_tlb.u_ways_low.g_macro,u_tlb.u_ways_high.g_macro.u_macro,u_tlb.u_ways_low.g_macro.u_macro,65,-20.8,-349.8
macro,u_tlb.u_ways_high.g_macro,u_tlb.u_ways_high.g_macro.u_macro,u_tlb.u_ways_high.g_macro.u_macro,15,-6.4,-82.3
