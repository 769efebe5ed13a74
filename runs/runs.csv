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
10,bfu_lane,0f8fc3f,route_repair,-4.4,-0.01,9.3,47,0,n/a,n/a,lane_feedthrough_repeaters.rst
11,bfu,b918f60,detail_route,n/a,n/a,n/a,23,771,n/a,n/a,top_detailed_route.rst
12,bfu,b918f60,detail_route,n/a,n/a,n/a,27,12509,n/a,n/a,top_detailed_route.rst
13,bfu,b918f60,detail_route,n/a,n/a,n/a,36,6,n/a,n/a,top_detailed_route.rst
14,bfu,a702b95,detail_place,-84.6,n/a,n/a,n/a,n/a,n/a,n/a,top_links_and_clock.rst
15,bfu,a702b95,global_route,-168.4,-14.4,-187.7,25709,n/a,n/a,n/a,top_links_and_clock.rst
16,bfu_lane,c5bcded,route_repair,-4.4,-0.01,9.3,n/a,0,n/a,n/a,lane_feedthrough_repeaters.rst
17,bfu,a702b95,detail_place,-50.6,n/a,n/a,n/a,n/a,n/a,n/a,top_links_and_clock.rst
18,bfu,24f29c0,final,-141.2,-37.0,6.5,n/a,0,n/a,n/a,top_links_and_clock.rst
19,bfu_lane,c5bcded,signoff,-0.3,n/a,6.3,n/a,0,n/a,n/a,lane_feedthrough_repeaters.rst
20,bfu_lane,c5bcded,signoff,7.5,0.0,7.4,n/a,0,20881,58957,lane_signoff_3.rst
21,bfu,24f29c0,final,-136.8,-27.8,6.2,n/a,0,n/a,n/a,top_links_and_clock.rst
22,bfu,24f29c0,final,-75.5,-0.95,5.3,n/a,0,n/a,n/a,top_links_and_clock.rst
23,bfu,24f29c0,final,-75.4,-0.23,8.4,97,0,n/a,35443,top_links_and_clock.rst
24,bfu,defb22e,final,-75.4,-0.23,8.4,n/a,0,n/a,n/a,top_signoff_1.rst
25,bfu,defb22e,final,-75.3,-0.22,17.8,n/a,0,n/a,n/a,top_signoff_1.rst
26,bfu,defb22e,final,-41.1,-0.10,16.8,n/a,0,n/a,n/a,top_signoff_1.rst
27,bfu,defb22e,final,-11.8,-0.01,16.8,n/a,0,n/a,n/a,top_signoff_1.rst
28,bfu,defb22e,signoff,-19.0,-0.02,-130.3,540,62614,n/a,35443,top_signoff_1.rst
29,bfu_lane,281427f,signoff,7.5,0.0,7.4,n/a,0,20881,58957,lane_signoff_3.rst
30,bfu_lane,47809bc,route_repair,3.2,0.0,8.3,25,0,20529,59290,lane_two_beat.rst
31,bfu,543504b,final,-232.1,-8.31,-5.3,1208,0,n/a,n/a,top_two_beat.rst
32,bfu_lane,47809bc,signoff,4.3,0.0,8.1,n/a,2,n/a,n/a,lane_two_beat.rst
33,bfu_lane,997b84f,route_repair,11.3,0.0,10.0,24,0,n/a,58815,lane_two_beat.rst
34,bfu,1b01a8b,final,-37.0,-0.05,9.2,71,0,n/a,n/a,top_two_beat.rst
35,bfu_lane,997b84f,signoff,20.8,0.0,9.8,n/a,0,n/a,n/a,lane_two_beat.rst
36,bfu,46b32dd,final,48.4,0.0,9.2,71,0,n/a,36527,top_two_beat.rst
37,bfu_lane,334021f,signoff,20.8,0.0,9.8,n/a,0,9152,55904,lane_two_beat.rst
38,bfu,334021f,signoff,54.2,0.0,0.7,71,0,6782,36527,top_two_beat.rst
39,bfu,bdefe59,final,-42.9,-0.06,6.3,n/a,0,n/a,n/a,top_two_beat.rst
40,bfu,e25b729,eco,48.4,0.0,9.2,71,0,n/a,36528,top_two_beat.rst
41,bfu,e25b729,signoff,54.2,0.0,0.7,71,0,n/a,36528,top_two_beat.rst
42,both,00f1928,signoff,54.2,0.0,0.7,71,0,n/a,n/a,top_two_beat.rst
43,bfu,bd2169d,final,0.8,0.0,9.7,n/a,n/a,n/a,n/a,top_clock_insertion.rst
44,bfu,bd2169d,final,-0.1,-0.0001,8.0,n/a,n/a,n/a,n/a,top_clock_insertion.rst
45,bfu,bd2169d,route_repair,n/a,n/a,n/a,n/a,n/a,n/a,n/a,top_clock_insertion.rst
46,bfu,bd2169d,final,14.1,0.0,11.9,n/a,0,n/a,n/a,top_clock_insertion.rst
47,bfu,bd2169d,final,7.8,0.0,7.8,n/a,n/a,n/a,n/a,top_clock_insertion.rst
48,bfu,e3dd6d5,final,27.0,0.0,11.9,51,0,n/a,n/a,top_clock_insertion.rst
49,bfu,e3dd6d5,signoff,27.8,0.0,9.8,51,0,6676,32267,top_clock_insertion.rst
50,both,34520bf,signoff,27.8,0.0,9.8,51,0,6676,32267,top_clock_insertion.rst
51,bfu_lane,21136f6,release,20.8,0.0,9.8,n/a,0,9152,55904,release_1_0.rst
52,bfu_eco1,06082c3,patch,n/a,n/a,n/a,n/a,n/a,n/a,n/a,top_eco1.rst
53,bfu_eco1,06082c3,repair,-103.3,n/a,10.4,n/a,0,n/a,n/a,top_eco1.rst
54,bfu_eco1,06082c3,repair,-275.5,n/a,8.8,n/a,0,n/a,n/a,top_eco1.rst
55,bfu_eco1,06082c3,final,10.1,0.0,8.8,n/a,0,n/a,32727,top_eco1.rst
56,bfu_eco1,6a6c990,final,9.9,0.0,8.7,n/a,0,n/a,32712,top_eco1.rst
57,bfu_eco1,da11c56,signoff,19.9,0.0,9.1,n/a,0,6734,32712,top_eco1.rst
58,bfu_lane,21136f6,signoff,20.8,0.0,9.8,n/a,0,9152,55904,release_1_0.rst
59,bfu,21136f6,release,27.8,0.0,9.8,51,0,6676,32267,release_1_0.rst
60,bfu_eco1,8956273,record,19.9,0.0,9.1,n/a,0,6734,32712,top_eco1.rst
61,all,02d3c55,signoff,19.9,0.0,9.1,n/a,0,6734,32712,top_eco1.rst
62,both,34520bf,final,27.0,0.0,11.9,51,0,n/a,n/a,release_1_0.rst
63,both,90665dd,spare,9.7,0.0,8.7,n/a,0,n/a,n/a,release_1_2.rst
64,bfu_lane_r12,90665dd,signoff,20.7,0.0,9.8,n/a,0,9183,56189,release_1_2.rst
65,bfu_r12,90665dd,signoff,19.9,0.0,9.1,n/a,0,6770,33054,release_1_2.rst
66,bfu_r13,20d071c,fix,-108.0,-2.409,8.7,n/a,0,n/a,n/a,release_1_3.rst
67,bfu_r13,20d071c,fix,-44.2,-0.299,8.7,n/a,0,n/a,n/a,release_1_3.rst
68,bfu_r13,20d071c,fix,-10.5,-0.011,8.8,n/a,0,n/a,n/a,release_1_3.rst
69,bfu_r13,20d071c,fix,2.6,0.0,8.7,n/a,0,n/a,n/a,release_1_3.rst
70,bfu_r13,ca7cafe,fix,5.3,0.0,8.7,n/a,0,n/a,33054,release_1_3.rst
71,bfu_r13,ca7cafe,signoff,5.4,0.0,9.0,n/a,0,6770,33054,release_1_3.rst
72,bfu_r13,b8a2a89,release,5.4,0.0,9.0,n/a,0,6770,33054,release_1_3.rst
73,all,b44b408,signoff,5.4,0.0,9.0,n/a,0,6770,33054,release_1_3.rst
74,bfu_lane,1bc0ca8,route_repair,10.8,0.0,9.4,n/a,0,n/a,54408,release_2_0.rst
75,bfu_lane,1bc0ca8+trial,route_repair,10.7,0.0,10.9,n/a,0,20423,54741,release_2_0.rst
76,bfu_lane,1bc0ca8+trial,route_repair,10.3,0.0,9.9,n/a,0,20169,52571,release_2_0.rst
77,bfu_lane,1bc0ca8+trial,route_repair,-14.2,-0.077,9.9,n/a,0,20280,53746,release_2_0.rst
78,bfu_lane,1bc0ca8+trial,route_repair,-13.6,-0.015,n/a,n/a,0,20328,53727,release_2_0.rst
79,bfu_lane,f7f8966,route_repair,7.2,0.0,9.5,n/a,0,n/a,52425,release_2_0.rst
80,bfu_lane,f7f8966,signoff,8.9,0.0,9.4,n/a,0,8913,52694,release_2_0.rst
81,bfu,f7f8966,final,17.1,0.0,10.3,n/a,0,n/a,33106,release_2_0.rst
82,bfu,f7f8966+trial,final,-5.0,-0.005,2.4,n/a,0,n/a,31406,release_2_0.rst
83,bfu,f7f8966+trial,eco,n/a,n/a,n/a,n/a,0,n/a,31062,release_2_0.rst
84,bfu,f7f8966+trial,eco,n/a,n/a,n/a,n/a,0,n/a,31100,release_2_0.rst
85,bfu,f7f8966+trial,eco,n/a,n/a,n/a,n/a,0,n/a,30717,release_2_0.rst
86,bfu,f7f8966+trial,eco,n/a,n/a,n/a,n/a,0,n/a,31079,release_2_0.rst
87,bfu,f7f8966+trial,final,-119.7,-1.395,-17.6,n/a,0,n/a,28984,release_2_0.rst
88,bfu_lane,ea7a122,route_repair,17.4,0.0,9.9,n/a,0,20192,52281,release_2_0.rst
89,bfu_lane,ea7a122+trial,route_repair,-22.6,-0.248,n/a,n/a,0,20287,52889,release_2_0.rst
91,bfu,ea7a122+trial,final,-103.6,-0.660,-21.4,n/a,0,n/a,39559,release_2_0.rst
92,bfu,ea7a122+trial,final,-106.6,-0.107,1.4,n/a,0,n/a,29767,release_2_0.rst
93,bfu,ea7a122+trial,final,-125.5,-0.252,1.8,n/a,0,n/a,29680,release_2_0.rst
94,bfu,ea7a122+trial,final,7.0,0.0,11.0,n/a,0,n/a,30332,release_2_0.rst
95,bfu,e4fe24f+trial,final,-12.2,-0.019,11.7,n/a,0,n/a,29208,release_2_0.rst
96,bfu_lane,e4fe24f,route_repair,18.8,0.0,10.0,n/a,0,n/a,53057,release_2_0.rst
96,bfu,e4fe24f,final,4.1,0.0,11.5,123,0,n/a,29138,release_2_0.rst
97,bfu_lane,e4fe24f,signoff,21.7,0.0,9.7,n/a,0,8947,53326,release_2_0.rst
98,bfu,e4fe24f,signoff,-7.1,-0.016,8.4,n/a,0,6218,29480,release_2_0.rst
99,bfu,e4fe24f+trial,route_repair,n/a,n/a,n/a,n/a,n/a,n/a,n/a,release_2_0.rst
100,bfu,e4fe24f+trial,route_repair,n/a,n/a,n/a,n/a,n/a,n/a,n/a,release_2_0.rst
101,bfu,e4fe24f+trial,route_repair,n/a,n/a,n/a,n/a,n/a,n/a,n/a,release_2_0.rst
102,bfu,e4fe24f+trial,route_repair,n/a,n/a,n/a,n/a,n/a,n/a,n/a,release_2_0.rst
103,bfu,f7f8966+trial,route_repair,n/a,n/a,n/a,n/a,n/a,n/a,n/a,release_2_0.rst
104,bfu,e4fe24f+trial,detail_route,n/a,n/a,n/a,40191,27364,n/a,n/a,release_2_0.rst
105,bfu,e4fe24f+trial,global_route,n/a,n/a,n/a,15785,n/a,n/a,n/a,release_2_0.rst
106,bfu,e4fe24f+trial,final,-16.8,-0.028,-11.4,102,0,n/a,29526,release_2_0.rst
107,bfu,e4fe24f+trial,final,-16.3,-0.027,-11.1,n/a,0,n/a,29530,release_2_0.rst
108,bfu,6013938,final,4.1,0.0,11.5,123,0,n/a,29138,release_2_0.rst
109,bfu,6013938,signoff,-7.1,-0.016,8.4,n/a,0,6218,29480,release_2_0.rst
110,bfu_lane,6013938,release,21.7,0.0,9.7,n/a,0,8947,53326,release_2_0.rst
111,bfu_lane,4dfe911,route_repair,18.8,0.0,10.0,n/a,0,n/a,53057,release_2_0.rst
111,bfu,4dfe911,final,4.1,0.0,11.5,n/a,0,n/a,29138,release_2_0.rst
112,bfu_lane,4dfe911,signoff,21.7,0.0,9.7,n/a,0,8947,53326,release_2_0.rst
113,bfu,5592eb0,final,16.3,0.0,11.2,n/a,0,n/a,28551,release_2_0.rst
114,bfu,5592eb0,signoff,21.5,0.0,7.9,n/a,0,6159,28893,release_2_0.rst
115,bfu,5592eb0,signoff,21.5,0.0,7.9,n/a,0,6159,28893,release_2_0.rst
116,bfu,65571ca,release,21.5,0.0,7.9,n/a,0,6159,28893,release_2_0.rst
117,bfu_lane,b9f8a63,signoff,21.7,0.0,9.7,n/a,0,8947,53326,release_2_0.rst
117,bfu,b9f8a63,signoff,21.5,0.0,7.9,n/a,0,6159,28893,release_2_0.rst
118,bfu_lane,8192188,final,18.8,0.0,10.0,n/a,0,n/a,n/a,release_2_1.rst
118,bfu,8192188,final,-224.9,-0.2,12.1,n/a,0,n/a,n/a,release_2_1.rst
118,bfu,67da496,detail_route,n/a,n/a,n/a,n/a,19906,n/a,n/a,release_2_1.rst
119,bfu,7fa363a,final,8.9,0.0,9.7,n/a,0,n/a,n/a,release_2_1.rst
120,bfu,c248b0e,final,18.5,0.0,12.0,n/a,0,n/a,29277,release_2_1.rst
121,bfu_lane,8192188,signoff,21.7,0.0,9.7,n/a,0,8947,53326,release_2_1.rst
122,bfu,c248b0e,signoff,28.1,0.0,7.6,n/a,0,6300,29277,release_2_1.rst
123,bfu_lane,4baba56,signoff,21.7,0.0,9.7,n/a,0,8947,53326,release_2_1.rst
123,bfu,4baba56,signoff,28.1,0.0,7.6,n/a,0,6300,29277,release_2_1.rst
124,bfu,b9f8a63,scan_stitch,n/a,n/a,n/a,n/a,n/a,n/a,n/a,release_2_1.rst
125,bfu_lane,1e4ce42+trial,route_repair,20.1,0.0,7.4,n/a,0,20016,52042,release_2_1.rst
