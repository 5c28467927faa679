run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
placement_1,placed,-32.6,-2546.2,,0,,16071,FULL slow corner before the tree; 875 gcell edges over the derated capacity
placement_1b,placed,-21.8,-355.2,,0,,16055,scan flops free for sizing; 846 edges over the derated capacity
placement_1c,placed,-21.4,-637.8,,0,,16053,M5 straps over the SRAMs; 961 edges over the derated capacity
closure_1a,placed,-52.2,-170.2,,0,,15396,FULL slow corner before the closure changes; link_ctrl estimator worst; 1009 edges over the derated capacity
closure_1b,placed,-46.5,-327.2,,0,,15396,FULL slow corner after the closure changes; link_ctrl estimator worst and every other unit at +28.9 ps or better; 1357 edges over the derated capacity
closure_1c,placed,25.6,0.0,,0,,15511,FULL slow corner after the link_ctrl estimator change; util_estimate +123.7 ps and txq_sum_bits +134.9 ps; 483 edges over the derated capacity
