# ----------------------------------------------------------------------------
# floorplan_tall_die.def : the reserved outline standing on its short edge
# ----------------------------------------------------------------------------
# check: die
# expect: die \(0.000 0.000\) to \(200.880 301.320\) is not the reserved outline

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pme ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200880 301320 ) ;
COMPONENTS 22 ;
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
END COMPONENTS
END DESIGN
