# Power report without the SRAM of slice 7
/^g_slice\[7\]\.u_slice\/u_sram\/u_macro\tfakeram_256x64\t/d
