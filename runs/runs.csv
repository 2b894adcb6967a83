run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
sau_part_place_1,2026-12-24,2b36f34,sau_part,global route,-0.406,-0.836,-0.675,426,,495995,33080
sau_part_band_density,2026-12-24,2b36f34,sau_part,global route,-0.359,-1.750,,16975,,,
birch_sau_spine_320,2026-12-24,2b36f34,birch_sau,global route,-0.167,-0.167,0.240,107688,,653066,39552
birch_sau_spine_456,2026-12-24,2b36f34,birch_sau,global route,0.199,0.000,0.206,10875,,654510,39855
sau_part_place_2,2026-12-24,561d331,sau_part,global route,-0.009,-0.009,-0.668,410,,493110,33019
birch_sau_place_2,2026-12-24,561d331,birch_sau,global route,-0.094,-0.656,0.208,10592,,654478,39873
sau_part_synthesis_1,2026-12-24,b496bfd,sau_part,synthesis,-1.032,-146.943,,,,412253,29704
birch_sau_synthesis_1,2026-12-24,b496bfd,birch_sau,synthesis,-0.817,-40.705,,,,549803,35408
sau_part_place_3,2026-12-24,539fa98,sau_part,global route,0.002,0.000,-0.664,1504,,485367,33488
birch_sau_place_3,2026-12-24,539fa98,birch_sau,global route,0.050,0.000,0.211,22856,,650332,39144
sau_part_cts_1,2026-12-24,5496a86,sau_part,clock tree,0.053,0.000,0.007,,,,
sau_part_cts_2,2026-12-24,5496a86,sau_part,clock tree,0.414,0.000,0.100,2450,,,
sau_part_cts_3,2026-12-24,7d09b49,sau_part,clock tree,0.479,0.000,0.100,,,504273,34688
sau_part_route_1,2026-12-24,5496a86,sau_part,detailed route,0.176,0.000,0.039,2280,2,,
sau_part_route_2,2026-12-24,f0e9b6c,sau_part,detailed route,0.055,0.000,0.077,2598,0,,
sau_part_route_3,2026-12-24,8085b7c,sau_part,detailed route,0.212,0.000,0.077,2598,0,,
sau_part_route_4,2026-12-24,6fc3de6,sau_part,detailed route,0.352,0.000,0.077,2598,0,504953,34910
birch_sau_place_4,2026-12-24,53d4ec8,birch_sau,global route,-0.227,-0.630,0.196,6798,,671544,39931
birch_sau_route_1,2026-12-24,804879d,birch_sau,detailed route,0.162,0.000,0.091,950,0,703623,43260
birch_sau_signoff_2,2026-12-24,b185f0a,birch_sau,sign-off,0.162,0.000,0.091,,0,703623,43256
sau_part_outline_2,2026-12-24,6961965,sau_part,detailed route,0.356,0.000,0.089,,0,506575,
birch_sau_outline_2,2026-12-24,6961965,birch_sau,global route,-0.427,-2.802,0.026,17028,,,
sau_part_outline_3,2026-12-24,a3fabba,sau_part,detailed route,0.363,0.000,0.094,,0,505212,34666
birch_sau_outline_3,2026-12-24,a3fabba,birch_sau,detailed route,0.788,0.000,0.069,58,0,702746,42794
sau_part_signoff_3,2026-12-24,60dffde,sau_part,sign-off,0.312,0.000,0.037,,0,500959,34397
birch_sau_signoff_3,2026-12-24,60dffde,birch_sau,sign-off,0.542,0.000,0.069,,0,709610,43107
sau_part_signoff_4,2026-12-25,a2f6d91,sau_part,sign-off,0.235,0.000,0.100,,0,512423,35337
birch_sau_signoff_4,2026-12-25,a2f6d91,birch_sau,sign-off,0.304,0.000,0.115,,0,729645,45541
sau_part_utilisation_1,2026-12-25,7dbdd36,sau_part,sign-off,0.244,0.000,0.104,,0,503558,34198
birch_sau_extraction_1,2026-12-25,7dbdd36,birch_sau,sign-off,0.115,0.000,0.112,,0,725366,45090
sau_part_extraction_1,2026-12-25,fe4c677,sau_part,sign-off slack only,0.354,0.000,0.094,,,,
sau_part_signoff_5,2026-12-25,ac6d5db,sau_part,sign-off,0.341,0.000,0.104,,0,505702,34562
birch_sau_signoff_5,2026-12-25,ac6d5db,birch_sau,sign-off,0.296,0.000,0.111,,0,746431,45042
sau_part_inputs_1,2026-12-25,8d03ec7,sau_part,sign-off electrical and slack,0.146,0.000,0.096,,,513960,
sau_part_inputs_6,2026-12-25,8d03ec7,sau_part,sign-off electrical slack constraints drc,0.181,0.000,0.106,,0,512871,
sau_part_seams_1,2026-12-25,a7c3c67,sau_part,sign-off electrical slack constraints drc lvs,0.136,0.000,0.101,,264,513007,
birch_sau_inputs_1,2026-12-25,aee48d8,birch_sau,sign-off electrical slack constraints,0.460,0.000,0.117,,,,
sau_part_signoff_6,2026-12-25,d63b039,sau_part,sign-off,0.244,0.000,0.089,,0,513952,35317
birch_sau_signoff_6,2026-12-25,d63b039,birch_sau,sign-off,0.505,0.000,0.098,,0,820303,46728
sau_part_signoff_7,2026-12-25,40a1abc,sau_part,sign-off,0.305,0.000,0.043,,0,507108,35208
birch_sau_signoff_7,2026-12-25,40a1abc,birch_sau,sign-off,0.750,0.000,0.114,,0,815442,46583
sau_part_hold_1,2026-12-26,953346e,sau_part,sign-off timing,0.256,0.000,0.047,,,,
birch_sau_hold_1,2026-12-26,93926b8,birch_sau,sign-off timing,0.559,0.000,0.127,,,,
spare_cells_1,2026-12-26,a7dc5e6,sau_part,sign-off,0.273,0.000,0.067,,,510048,35185
spare_cells_1,2026-12-26,717728b,birch_sau,sign-off,0.371,0.000,0.106,,,813619,46539
sau_part_seams_2,2026-12-26,7d147b6,sau_part,final stage and sign-off drc lvs,0.296,0.000,0.058,,0,507618,35402
sau_part_signoff_8,2026-12-26,af8fa8a,sau_part,sign-off,0.320,0.000,0.077,,0,511254,35061
birch_sau_signoff_8,2026-12-26,af8fa8a,birch_sau,sign-off,0.241,0.000,0.150,,0,809638,46085
birch_sau_eco_1,2026-12-26,42841bf,birch_sau-eco,sign-off,0.241,0.000,0.150,,0,809638,46085
sau_part_goals_1,2026-12-26,d93bb07,sau_part,sign-off,0.320,0.000,0.077,,0,511254,35061
birch_sau_goals_1,2026-12-26,d93bb07,birch_sau,sign-off,0.241,0.000,0.150,,0,809638,46085
birch_sau_eco_goals_1,2026-12-26,d93bb07,birch_sau-eco,sign-off,0.241,0.000,0.150,,0,809638,46085
