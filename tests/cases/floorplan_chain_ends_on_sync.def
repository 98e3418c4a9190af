# ----------------------------------------------------------------------------
# floorplan_chain_ends_on_sync.def : chain 3 ends on a synchronizer's first stage
# ----------------------------------------------------------------------------
# check: chains
# chains: tests/cases/floorplan_chain_ends_on_sync.tsv
# expect: chain 3 ends on a synchronizer's first stage

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pme ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 278640 185760 ) ;
COMPONENTS 40 ;
    - u_grid_array/g_grid\[0\].u_bank.g_bank\[0\].u_ram.u_macro fakeram_256x64 + FIXED ( 0 0 ) FN ;
    - u_grid_array/g_grid\[0\].u_bank.g_bank\[1\].u_ram.u_macro fakeram_256x64 + FIXED ( 27520 0 ) N ;
    - u_grid_array/g_grid\[0\].u_bank.g_bank\[2\].u_ram.u_macro fakeram_256x64 + FIXED ( 0 50880 ) FN ;
    - u_grid_array/g_grid\[0\].u_bank.g_bank\[3\].u_ram.u_macro fakeram_256x64 + FIXED ( 0 92880 ) FN ;
    - u_grid_array/g_grid\[0\].u_bank.g_bank\[4\].u_ram.u_macro fakeram_256x64 + FIXED ( 0 143760 ) FN ;
    - u_grid_array/g_grid\[0\].u_bank.g_bank\[5\].u_ram.u_macro fakeram_256x64 + FIXED ( 27520 143760 ) N ;
    - u_grid_array/g_grid\[0\].u_bank.g_bank\[6\].u_ram.u_macro fakeram_256x64 + FIXED ( 44240 143760 ) FN ;
    - u_grid_array/g_grid\[0\].u_bank.g_bank\[7\].u_ram.u_macro fakeram_256x64 + FIXED ( 71760 143760 ) N ;
    - u_grid_array/g_grid\[1\].u_bank.g_bank\[0\].u_ram.u_macro fakeram_256x64 + FIXED ( 261920 0 ) N ;
    - u_grid_array/g_grid\[1\].u_bank.g_bank\[1\].u_ram.u_macro fakeram_256x64 + FIXED ( 234400 0 ) FN ;
    - u_grid_array/g_grid\[1\].u_bank.g_bank\[2\].u_ram.u_macro fakeram_256x64 + FIXED ( 261920 50880 ) N ;
    - u_grid_array/g_grid\[1\].u_bank.g_bank\[3\].u_ram.u_macro fakeram_256x64 + FIXED ( 261920 92880 ) N ;
    - u_grid_array/g_grid\[1\].u_bank.g_bank\[4\].u_ram.u_macro fakeram_256x64 + FIXED ( 261920 143760 ) N ;
    - u_grid_array/g_grid\[1\].u_bank.g_bank\[5\].u_ram.u_macro fakeram_256x64 + FIXED ( 234400 143760 ) FN ;
    - u_grid_array/g_grid\[1\].u_bank.g_bank\[6\].u_ram.u_macro fakeram_256x64 + FIXED ( 217680 143760 ) N ;
    - u_grid_array/g_grid\[1\].u_bank.g_bank\[7\].u_ram.u_macro fakeram_256x64 + FIXED ( 190160 143760 ) FN ;
    - u_kspace/g_table\[0\].u_ram.u_macro fakeram_256x128 + FIXED ( 44240 0 ) FN ;
    - u_kspace/g_table\[1\].u_ram.u_macro fakeram_256x128 + FIXED ( 71760 0 ) N ;
    - u_kspace/g_table\[2\].u_ram.u_macro fakeram_256x128 + FIXED ( 190160 0 ) FN ;
    - u_kspace/g_table\[3\].u_ram.u_macro fakeram_256x128 + FIXED ( 217680 0 ) N ;
    - u_net_rx/g_buffer\[0\].u_ram.u_macro fakeram_256x128 + FIXED ( 117180 101760 ) FN ;
    - u_net_rx/g_buffer\[1\].u_ram.u_macro fakeram_256x128 + FIXED ( 144700 101760 ) N ;
    - chain0_first_reg SDFHx1_ASAP7_75t_R + PLACED ( 100000 90180 ) N ;
    - chain0_last_reg SDFHx1_ASAP7_75t_R + PLACED ( 102000 90180 ) N ;
    - chain1_first_reg SDFHx1_ASAP7_75t_R + PLACED ( 104000 90180 ) N ;
    - chain1_last_reg SDFHx1_ASAP7_75t_R + PLACED ( 106000 90180 ) N ;
    - chain2_first_reg SDFHx1_ASAP7_75t_R + PLACED ( 108000 90180 ) N ;
    - chain2_last_reg SDFHx1_ASAP7_75t_R + PLACED ( 110000 90180 ) N ;
    - u_sync.stage1_reg SDFHx1_ASAP7_75t_R + PLACED ( 112000 90180 ) N ;
    - u_sync.stage2_reg SDFHx1_ASAP7_75t_R + PLACED ( 114000 90180 ) N ;
    - chain4_first_reg SDFHx1_ASAP7_75t_R + PLACED ( 116000 90180 ) N ;
    - chain4_last_reg SDFHx1_ASAP7_75t_R + PLACED ( 118000 90180 ) N ;
    - chain5_first_reg SDFHx1_ASAP7_75t_R + PLACED ( 120000 90180 ) N ;
    - chain5_last_reg SDFHx1_ASAP7_75t_R + PLACED ( 122000 90180 ) N ;
    - chain6_first_reg SDFHx1_ASAP7_75t_R + PLACED ( 124000 90180 ) N ;
    - chain6_last_reg SDFHx1_ASAP7_75t_R + PLACED ( 126000 90180 ) N ;
    - chain7_first_reg SDFHx1_ASAP7_75t_R + PLACED ( 128000 90180 ) N ;
    - chain7_last_reg SDFHx1_ASAP7_75t_R + PLACED ( 130000 90180 ) N ;
    - chain8_first_reg SDFHx1_ASAP7_75t_R + PLACED ( 132000 90180 ) N ;
    - chain8_last_reg SDFHx1_ASAP7_75t_R + PLACED ( 134000 90180 ) N ;
END COMPONENTS
PINS 21 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - net_clk + NET net_clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 30 ;
    - clk ( PIN clk ) ( chain0_first_reg CLK ) ( chain0_last_reg CLK ) ( chain1_first_reg CLK ) ( chain1_last_reg CLK ) ( chain2_first_reg CLK ) ( chain2_last_reg CLK ) ( u_sync.stage1_reg CLK ) ( u_sync.stage2_reg CLK ) ( chain4_first_reg CLK ) ( chain4_last_reg CLK ) ( chain5_first_reg CLK ) ( chain5_last_reg CLK ) ( chain6_first_reg CLK ) ( chain6_last_reg CLK ) ( chain7_first_reg CLK ) ( chain7_last_reg CLK ) + USE CLOCK ;
    - net_clk ( PIN net_clk ) ( chain8_first_reg CLK ) ( chain8_last_reg CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( chain0_first_reg SE ) ( chain0_last_reg SE ) ( chain1_first_reg SE ) ( chain1_last_reg SE ) ( chain2_first_reg SE ) ( chain2_last_reg SE ) ( u_sync.stage1_reg SE ) ( u_sync.stage2_reg SE ) ( chain4_first_reg SE ) ( chain4_last_reg SE ) ( chain5_first_reg SE ) ( chain5_last_reg SE ) ( chain6_first_reg SE ) ( chain6_last_reg SE ) ( chain7_first_reg SE ) ( chain7_last_reg SE ) ( chain8_first_reg SE ) ( chain8_last_reg SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_first_reg SI ) + USE SIGNAL ;
    - link0 ( chain0_first_reg QN ) ( chain0_last_reg SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain0_last_reg QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_first_reg SI ) + USE SIGNAL ;
    - link1 ( chain1_first_reg QN ) ( chain1_last_reg SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( chain1_last_reg QN ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_first_reg SI ) + USE SIGNAL ;
    - link2 ( chain2_first_reg QN ) ( chain2_last_reg SI ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( chain2_last_reg QN ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_sync.stage2_reg SI ) + USE SIGNAL ;
    - link3 ( u_sync.stage2_reg QN ) ( u_sync.stage1_reg SI ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_sync.stage1_reg QN ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( chain4_first_reg SI ) + USE SIGNAL ;
    - link4 ( chain4_first_reg QN ) ( chain4_last_reg SI ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( chain4_last_reg QN ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( chain5_first_reg SI ) + USE SIGNAL ;
    - link5 ( chain5_first_reg QN ) ( chain5_last_reg SI ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( chain5_last_reg QN ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( chain6_first_reg SI ) + USE SIGNAL ;
    - link6 ( chain6_first_reg QN ) ( chain6_last_reg SI ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( chain6_last_reg QN ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( chain7_first_reg SI ) + USE SIGNAL ;
    - link7 ( chain7_first_reg QN ) ( chain7_last_reg SI ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( chain7_last_reg QN ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( chain8_first_reg SI ) + USE SIGNAL ;
    - link8 ( chain8_first_reg QN ) ( chain8_last_reg SI ) + USE SIGNAL ;
    - scan_out[8] ( PIN scan_out[8] ) ( chain8_last_reg QN ) + USE SIGNAL ;
END NETS
END DESIGN
