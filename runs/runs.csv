run,commit,stage,engines,std_cells,std_cell_area_um2,setup_wns_ps,setup_tns_ps,hold_ps,overflow,drc,note
size-1,2eed7b3,synthesis,15,52908,8154,,,,,,engine count run at N = 15
size-1,2eed7b3,synthesis,16,53534,8240,,,,,,engine count run at N = 16
size-1,2eed7b3,synthesis,24,57974,8955,,,,,,engine count run at N = 24
place-1,ce0e01e,detailed placement,15,54423,8354,-27.0,-91.6,19.0,not routed,not routed,SS ideal clocks; fetch address paths
