run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
sau_part_place_1,2026-12-24,2b36f34,sau_part,global route,-0.406,-0.836,-0.675,426,,495995,33080
sau_part_band_density,2026-12-24,2b36f34,sau_part,global route,-0.359,-1.750,,16975,,,
birch_sau_spine_320,2026-12-24,2b36f34,birch_sau,global route,-0.167,-0.167,0.240,107688,,653066,39552
birch_sau_spine_456,2026-12-24,2b36f34,birch_sau,global route,0.199,0.000,0.206,10875,,654510,39855
