run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,spare_cells,spare_area_um2,commit
injector-place-1a,injector,place,-78.4,-153.9,,,,3472.5,19472,,,8e96bb8
injector-place-1b,injector,place,77.9,0.0,,,,3668.8,22467,,,8e96bb8
injector-place-1c,injector,place,-57.8,-207.9,,,,3701.5,22962,,,8e96bb8
injector-place-1d,injector,place,108.7,0.0,,0,,3689.6,22652,,,8e96bb8
injector-place-1e,injector,place,50.7,0.0,,0,,3818.7,24121,,,8e96bb8
lane-place-1a,lane,place,123.8,0.0,,,,1985.2,9592,,,8e96bb8
lane-place-1b,lane,place,106.0,0.0,,,,2197.5,10748,,,8e96bb8
lane-place-2,lane,place,104.5,0.0,,,,2200.6,10752,,,6ad6480
injector-place-2a,injector,place,8.7,0.0,,,,5724.0,38008,,,b8f9368
injector-place-2b,injector,place,-62.8,-80.3,,,,5752.2,37882,,,b8f9368
injector-place-2c,injector,place,69.8,0.0,,,,6119.8,40765,,,b8f9368
injector-place-2d,injector,place,55.5,0.0,,,,5762.8,37094,,,b8f9368
injector-place-2e,injector,place,80.4,0.0,,,,5480.7,36723,,,b8f9368
injector-place-2f,injector,place,57.3,0.0,,,,5253.1,37228,,,b8f9368
injector-place-2g,injector,place,65.8,0.0,,,,5252.9,37235,,,b8f9368
injector-place-2h,injector,place,-93.3,-1212.8,,,,4944.3,33666,,,7c3e263
injector-place-2i,injector,place,43.3,0.0,,,,5775.4,39454,,,7c3e263
injector-cts-1,injector,cts,12.7,0.0,8.6,,,6173.7,43948,,,1ac6708
injector-groute-1,injector,groute,6.6,0.0,8.8,2,,,,,,1ac6708
injector-route-1,injector,route,14.0,0.0,1.5,2,0,6474.0,45771,,,1ac6708
lane-route-1a,lane,cts,71.3,0.0,10.0,,,2265.7,11306,,,752907c
lane-route-1a,lane,route,81.2,0.0,-1.8,0,0,2291.6,11614,,,752907c
lane-route-1b,lane,cts,70.0,0.0,10.0,,,2292.2,11624,,,752907c
lane-route-1b,lane,route,80.4,0.0,6.2,0,0,2313.4,11893,,,752907c
lane-signoff-1,lane,signoff,80.4,0.0,6.2,0,0,2286.5,11893,,,d6a29a8
injector-signoff-3,injector,signoff,14.0,0.0,1.5,0,0,6043.2,45771,,,e87ff49
lane-route-2,lane,cts,88.2,0.0,10.0,,,2271.4,11463,,,d98d04d
lane-route-2,lane,route,95.9,0.0,9.5,,0,,,,,d98d04d
lane-signoff-2,lane,signoff,97.9,0.0,3.0,0,0,2266.4,11698,,,102ad41
injector-route-2c,injector,cts,29.3,0.0,9.7,,,,,,,bd031b4
injector-route-2d,injector,cts,38.6,0.0,6.0,,,,,,,bd031b4
injector-route-2e,injector,groute,,,,,,,,,,bd031b4
injector-route-2g,injector,groute,-0.7,-0.7,9.1,,,,,,,bd031b4
injector-route-2g,injector,route,,,,,163,,,,,bd031b4
injector-route-2h,injector,route,66.1,0.0,10.5,,0,,,,,6e782e0
injector-route-2,injector,route,53.7,0.0,4.9,,0,,,,,102ad41
injector-signoff-4,injector,signoff,59.5,0.0,2.6,0,0,6134.2,46845,,,102ad41
injector-route-2j,injector,route,61.6,0.0,10.8,,0,,,,,102ad41
lane-route-3a,lane,route,97.3,0.0,4.8,,0,,,,,d0a9e8d
lane-route-3,lane,route,100.0,0.0,4.6,,0,,,,,307c333
lane-signoff-3,lane,signoff,100.3,0.0,3.5,0,0,2302.6,12167,,,307c333
injector-route-3a,injector,route,102.7,0.0,3.6,,0,,,,,d0a9e8d
injector-route-3b,injector,route,,,,,200,,,,,d0a9e8d
injector-route-3d,injector,groute,87.4,0.0,13.6,0,,,,,,d0a9e8d
injector-route-3e,injector,route,90.6,0.0,4.6,,0,,,,,d0a9e8d
injector-route-3f,injector,route,67.4,0.0,8.3,,0,,,,,d0a9e8d
injector-route-3,injector,route,87.6,0.0,4.8,,0,,,,,307c333
injector-signoff-5,injector,signoff,87.5,0.0,7.9,0,0,5971.9,45385,,,307c333
lane-signoff-4,lane,signoff,100.3,0.0,3.5,0,0,2302.6,12167,,,bb1d83a
injector-signoff-6,injector,signoff,87.5,0.0,7.9,0,0,5971.9,45385,,,bb1d83a
lane-release-1,lane,release,100.3,0.0,3.5,0,0,2302.6,12167,,,bb1d83a
injector-release-1,injector,release,87.5,0.0,7.9,0,0,5971.9,45385,,,bb1d83a
lane-route-4a,lane,route,93.3,0.0,8.3,,0,,,203,23.4,6d25098
lane-route-4b,lane,route,90.0,0.0,7.8,,0,,,203,23.4,6d25098
lane-route-4c,lane,route,86.4,0.0,8.8,,0,,,203,23.4,6d25098
lane-route-4,lane,route,91.0,0.0,8.4,,0,,,203,23.4,f421dc1
injector-route-4a,injector,route,52.4,0.0,3.3,,0,,,522,60.1,6d25098
injector-route-4b,injector,route,27.8,0.0,13.0,,0,,,580,66.8,6d25098
injector-route-4c,injector,route,91.4,0.0,10.7,,0,,,580,66.8,6d25098
injector-route-4,injector,route,95.2,0.0,10.8,,0,,,580,66.8,f421dc1
lane-signoff-5,lane,signoff,90.1,0.0,8.3,0,0,2303.1,12211,203,23.4,f421dc1
injector-signoff-7,injector,signoff,98.9,0.0,10.8,0,0,5969.8,44705,580,66.8,f421dc1
lane-release-2,lane,release,90.1,0.0,8.3,0,0,2303.1,12211,203,23.4,f421dc1
injector-release-2,injector,release,98.9,0.0,10.8,0,0,5969.8,44705,580,66.8,f421dc1
injector-rev2-4,injector,eco,-402.3,-4589.8,10.8,,0,,44705,580,66.8,fbf2e47
injector-rev2-5,injector,eco,-189.6,-911.9,10.8,,0,,44705,580,66.8,fbf2e47
injector-rev2-6,injector,eco,-302.6,-3636.2,10.8,,0,,44705,580,66.8,fbf2e47
injector-rev2-7,injector,eco,-729.8,-9909.0,10.8,,0,,44705,580,66.8,fbf2e47
injector-rev2-8,injector,eco,-29.9,-29.9,10.8,,0,,44705,580,66.8,fbf2e47
injector-rev2-10,injector,eco,15.1,0.0,10.8,,0,,44705,580,66.8,9540947
injector-rev2-signoff-1,injector,signoff,16.6,0.0,10.8,0,0,6036.5,44705,580,66.8,9540947
injector-rev2-11,injector,eco,15.5,0.0,10.8,,0,,44705,580,66.8,a8a683a
lane-signoff-6,lane,signoff,90.1,0.0,8.3,0,0,2326.4,12211,203,23.4,cb4269b
injector-signoff-8,injector,signoff,98.9,0.0,10.8,0,0,6036.5,44705,580,66.8,cb4269b
injector-rev2-signoff-2,injector,signoff,17.0,0.0,10.8,0,0,6036.5,44705,580,66.8,cb4269b
lane-release-3,lane,release,90.1,0.0,8.3,0,0,2326.4,12211,203,23.4,cb4269b
injector-rev2-release-1,injector,release,17.0,0.0,10.8,0,0,6036.5,44705,580,66.8,cb4269b
injector-r3-tree-1,injector,eco,45.6,0.0,10.1,,,,,,,a349dab
injector-r3-tree-8,injector,eco,117.8,0.0,0.5,,,,,,,17b5726
injector-r3-tree-9,injector,eco,113.2,0.0,7.3,,,,,,,17b5726
injector-r3-tree-11,injector,eco,97.2,0.0,5.4,,,,,,,9341da8
lane-signoff-7,lane,signoff,69.2,0.0,7.6,0,0,2344.1,12306,232,26.7,9573e44
injector-signoff-9,injector,signoff,100.0,0.0,5.4,0,0,5540.9,41992,580,66.8,9573e44
lane-release-4,lane,release,69.2,0.0,7.6,0,0,2344.1,12306,232,26.7,9573e44
injector-release-3,injector,release,100.0,0.0,5.4,0,0,5540.9,41992,580,66.8,9573e44
lane-signoff-8,lane,signoff,69.2,0.0,7.6,0,0,2344.1,12306,232,26.7,1a5ab6e
injector-signoff-10,injector,signoff,100.0,0.0,5.4,0,0,5550.6,42126,580,66.8,1a5ab6e
lane-release-5,lane,release,69.2,0.0,7.6,0,0,2344.1,12306,232,26.7,1a5ab6e
injector-release-4,injector,release,100.0,0.0,5.4,0,0,5550.6,42126,580,66.8,1a5ab6e
injector-entry-1,injector,eco,46.4,0.0,7.2,,,,,,,1a5ab6e
injector-entry-2,injector,eco,93.8,0.0,10.1,,,,,,,1a5ab6e
injector-entry-3,injector,eco,98.2,0.0,6.5,,,,,,,1a5ab6e
injector-entry-4,injector,eco,108.9,0.0,11.8,,,,,,,1a5ab6e
injector-entry-5,injector,eco,98.3,0.0,9.2,,,,,,,1a5ab6e
injector-entry-6,injector,eco,92.9,0.0,8.8,,,,,,,0063bd8
injector-entry-7,injector,eco,108.9,0.0,11.8,,,,,,,0063bd8
lane-signoff-9,lane,signoff,69.2,0.0,7.6,0,0,2344.1,12306,232,26.7,44f2d05
injector-signoff-11,injector,signoff,104.7,0.0,8.8,0,0,5869.9,45014,580,66.8,44f2d05
lane-release-6,lane,release,69.2,0.0,7.6,0,0,2344.1,12306,232,26.7,44f2d05
injector-release-5,injector,release,104.7,0.0,8.8,0,0,5869.9,45014,580,66.8,44f2d05
injector-output-1,injector,eco,92.9,0.0,8.8,,,,,,,11e00c3
lane-signoff-10,lane,signoff,69.2,0.0,7.6,0,0,2344.1,12306,232,26.7,66f704d
injector-signoff-12,injector,signoff,104.7,0.0,8.8,0,0,5865.0,44947,580,66.8,66f704d
lane-release-7,lane,release,69.2,0.0,7.6,0,0,2344.1,12306,232,26.7,66f704d
injector-release-6,injector,release,104.7,0.0,8.8,0,0,5865.0,44947,580,66.8,66f704d
lane-signoff-11,lane,signoff,69.2,0.0,7.6,0,0,2344.1,12306,232,26.7,817e156
injector-signoff-13,injector,signoff,102.6,0.0,9.7,0,0,5430.1,41667,580,66.8,817e156
lane-release-8,lane,release,69.2,0.0,7.6,0,0,2344.1,12306,232,26.7,817e156
injector-release-7,injector,release,102.6,0.0,9.7,0,0,5430.1,41667,580,66.8,817e156
lane-signoff-12,lane,signoff,69.2,0.0,7.6,0,0,2344.1,12306,232,26.7,bd8ba61
injector-signoff-14,injector,signoff,102.6,0.0,9.7,0,0,5430.1,41667,580,66.8,bd8ba61
lane-release-9,lane,release,69.2,0.0,7.6,0,0,2344.1,12306,232,26.7,bd8ba61
injector-release-8,injector,release,102.6,0.0,9.7,0,0,5430.1,41667,580,66.8,bd8ba61
lane-signoff-13,lane,signoff,69.2,0.0,7.6,0,0,2344.1,12306,232,26.7,1cf1823
injector-signoff-15,injector,signoff,102.6,0.0,9.7,0,0,5430.1,41667,580,66.8,1cf1823
lane-release-10,lane,release,69.2,0.0,7.6,0,0,2344.1,12306,232,26.7,1cf1823
injector-release-9,injector,release,102.6,0.0,9.7,0,0,5430.1,41667,580,66.8,1cf1823
