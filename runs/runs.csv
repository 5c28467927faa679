run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
placement_1,placed,-32.6,-2546.2,,0,,16071,FULL slow corner before the tree; 875 gcell edges over the derated capacity
placement_1b,placed,-21.8,-355.2,,0,,16055,scan flops free for sizing; 846 edges over the derated capacity
placement_1c,placed,-21.4,-637.8,,0,,16053,M5 straps over the SRAMs; 961 edges over the derated capacity
