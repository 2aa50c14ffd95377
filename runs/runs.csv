run,commit,stage,engines,std_cells,std_cell_area_um2,setup_wns_ps,setup_tns_ps,hold_ps,overflow,drc,note
size-1,2eed7b3,synthesis,15,52908,8154,,,,,,engine count run at N = 15
size-1,2eed7b3,synthesis,16,53534,8240,,,,,,engine count run at N = 16
size-1,2eed7b3,synthesis,24,57974,8955,,,,,,engine count run at N = 24
place-1,ce0e01e,detailed placement,15,54423,8354,-27.0,-91.6,19.0,not routed,not routed,SS ideal clocks; fetch address paths
place-2,5700ec7,detailed placement,15,,,-116.9,-3997.7,16.7,not routed,not routed,macro rows on a 2.16 um grid; worst paths budget adder and drain word
route-1,ae02772,detailed route,15,54036,8334,43.6,0.0,6.6,2 tracks on 2 edges (0 short),0,SS setup after route; hold at FF; placed WNS -9.1 TNS -14.1
route-2,a04c664,detailed route,15,54341,8364,28.5,0.0,10.7,8 tracks on 8 edges (0 short),0,SS setup and FF hold after route; placed WNS -43.9 TNS -95.8; macros on the M4 grid
