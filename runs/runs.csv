run,level,commit,stage,wns_ps,tns_ns,hold_ps,overflow,drc,area_um2,cells,record
1,bfu_lane,05d4121,detail_place,-149.1,-283.6,-5.7,n/a,n/a,18705,48532,lane_first_placement.rst
2,bfu_lane,7828144,route_repair,-105.3,-158.9,19.5,261,0,20526,57580,lane_first_route.rst
3,bfu,bbfacfe,global_route,-266.2,-33.0,-16.6,0,n/a,282636,33719,top_clock_trunk.rst
4,bfu_lane,7828144,signoff,-105.3,-158.9,5.0,n/a,1,34644,57580,lane_signoff_1.rst
5,bfu_lane,545066b,route_repair,-133.2,-7.0,18.7,137,0,20376,57828,lane_m6_tracks.rst
6,bfu,545066b,detail_route,-309.6,-11.9,-4.2,34,12175,283204,n/a,top_mirrored_tracks.rst
7,bfu,545066b,detail_route,-154.5,-11.2,4.7,39,11506,n/a,n/a,top_clock_regions.rst
8,bfu_lane,0c8940d,route_repair,-24.1,-0.67,21.0,n/a,0,20414,n/a,lane_link_inputs.rst
9,bfu_lane,a64327a,signoff,-14.3,-0.06,met,n/a,0,n/a,n/a,lane_signoff_2.rst
