run,level,stage reached,WNS ps,TNS ps,hold WNS ps,overflow tracks,DRC,area um2,cells,commit,record
p01,prs_antenna,place,-119.3,-1994.9,-8.8,,,,52031 synthesized,none,p01_synthesis_derate.rst
p02,prs_antenna,place,-0.8,-0.8,-8.8,,,,52344 synthesized,none,p01_synthesis_derate.rst
p03,prs_antenna,global route,-89.8,-1925.0,-8.8,190,,,,none,p04_setup_repair.rst
p04,prs_antenna,global route,-42.6,-107.1,-8.8,206,,,,none,p04_setup_repair.rst
p05,prs_antenna,global route,,,-8.8,3,,,,none,p06_routing_estimate.rst
p06,prs_antenna,global route,-9.2,-25.3,-8.8,159,,,,none,p06_routing_estimate.rst
p07,prs_antenna,global route,-39.0,-190.8,-8.9,141,,,,none,p06_routing_estimate.rst
p08,prs_antenna,global route,12.3,0.0,-8.8,44,,,,none,p08_row_by_area.rst
p09,prs_antenna,global route,13.2,0.0,-8.8,1,,,,none,p08_row_by_area.rst
p10,prs_antenna,global route,11.6,0.0,-8.8,18,,11968,58930 placed with taps,none,p08_row_by_area.rst
p11,prs_antenna,global route,15.8,0.0,-8.8,24,,11964,55662 placed without taps,none,p08_row_by_area.rst
t01,vaduz_prs,synthesis,,,,,,4463,19464 synthesized,none,
