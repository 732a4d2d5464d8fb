run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit
place-01,fec_slice,detailed placement,failed,failed,failed,0.0996,-,-,3bbad4a with uncommitted RTL and flow
place-02,fec_slice,detailed placement,-33.3,-381.6,-5.8,0.0996,-,7873.2,3bbad4a with uncommitted RTL and flow
place-03,dunite_fec,detailed placement,-432.7,-3741.8,-5.3,-,-,78620.5,3bbad4a with uncommitted RTL and flow
place-04,dunite_fec,detailed placement,31.6,0.0,-6.7,-,-,78608.4,3bbad4a with uncommitted RTL and flow
place-05,fec_slice,detailed placement,-164.8,-5660.6,-9.4,0.0988,-,8067.5,3bbad4a with uncommitted RTL and flow
place-05,fec_stats,detailed placement,-25.0,-56.6,16.7,0.0985,-,4272.8,3bbad4a with uncommitted RTL and flow
place-05,dunite_fec,detailed placement,-219.7,-533.5,-6.8,0.0980,-,81146.1,3bbad4a with uncommitted RTL and flow
place-06,fec_slice,detailed placement,-84.5,-2547.1,-11.1,0.0986,-,8129.1,3bbad4a with uncommitted RTL and flow
place-06,fec_stats,detailed placement,74.7,0.0,16.7,0.0985,-,4282.5,3bbad4a with uncommitted RTL and flow
place-06,dunite_fec,detailed placement,52.9,0.0,-6.8,0.0979,-,81250.1,3bbad4a with uncommitted RTL and flow
place-07,fec_slice,detailed placement,60.2,0.0,-10.7,0.0994,-,7714.8,a613ff6
place-07,fec_stats,detailed placement,58.4,0.0,21.5,0.0995,-,4277.3,a613ff6
place-07,dunite_fec,detailed placement,221.1,0.0,-5.4,0.0986,-,80966.9,a613ff6
route-01,fec_slice,final,21.3,0.0,11.5,0,0,8000.0,20b2501
route-01,fec_stats,final,55.7,0.0,13.5,0,0,4335.0,20b2501
route-01,dunite_fec,final,126.0,0.0,11.3,0,0,80060.0,20b2501
signoff-01,fec_stats,sign-off,30.0,0.0,9.0,0,0,1470.4,21242d6
signoff-01,fec_slice,sign-off,21.0,0.0,11.4,0,0,6135.9,20b2501
signoff-01,dunite_fec,sign-off,93.2,0.0,12.4,0,0,1802.1,28b0505
checks-02,block,flat timing (own check),60.7,0.0,6.8,-,-,-,2497e20
route-02,fec_slice,final,61.9,0.0,12.5,0,0,-,2497e20
route-02,fec_stats,final,125.3,0.0,8.2,0,0,-,2497e20
route-02,dunite_fec,final,51.8,0.0,6.9,0,0,-,2497e20
signoff-02,fec_slice,sign-off,64.9,0.0,12.5,0,0,6027.1,2497e20
signoff-02,fec_stats,sign-off,116.4,0.0,7.7,0,0,1457.7,2497e20
signoff-02,dunite_fec,sign-off,103.8,0.0,6.9,0,0,1902.2,2497e20
signoff-03,fec_slice,sign-off,64.9,0.0,12.5,0,0,6027.1,06b7e50
signoff-03,fec_stats,sign-off,116.4,0.0,7.7,0,0,1457.7,06b7e50
signoff-03,dunite_fec,sign-off,103.8,0.0,6.9,0,0,1902.2,06b7e50
checks-03,dunite_fec,flat checks,60.7,0.0,6.8,-,-,-,7485ecc
checks-04,dunite_fec,flat checks,68.6,0.0,11.3,-,-,-,77a008e
eco-01,fec_stats_eco,final,30.4,0.0,10.7,-,0,4354.1,b838b8a
eco-01,fec_stats_eco,sign-off (--only),41.3,0.0,11.0,-,0,1481.5,b838b8a
eco-01,dunite_fec_eco,sign-off (--only),92.2,0.0,6.9,-,-,1902.2,b838b8a
eco-01,block_eco,flat timing (own check),60.7,0.0,6.8,-,-,-,b838b8a
eco-01,fec_stats_eco,final,30.4,0.0,10.7,-,0,4354.1,e7f202d
eco-01,dunite_fec_eco,sign-off (--only),100.3,0.0,13.5,-,-,1927.0,e7f202d
eco-01,block_eco,flat timing (own check),68.6,0.0,11.3,-,-,-,e7f202d
bench-06,fec_stats,bench and mutants,-,-,-,-,-,-,6f5e4fa and 8a81941
signoff-04,fec_slice,sign-off,78.8,0.0,8.9,0,0,6115.8,e09b442
signoff-04,fec_stats,sign-off,116.4,0.0,7.7,0,0,1457.7,e09b442
signoff-04,dunite_fec,sign-off,100.3,0.0,13.5,0,0,1927.0,e09b442
signoff-04,fec_stats_eco,sign-off,41.3,0.0,11.0,0,0,1481.5,e09b442
signoff-04,dunite_fec_eco,sign-off,100.3,0.0,13.5,0,0,1927.0,e09b442
spares-01,fec_slice,final,82.4,0.0,8.7,-,-,8038.3,f6f125a
spares-01,fec_stats,final,117.7,0.0,8.6,-,-,4352.5,f6f125a
spares-01,dunite_fec,final,109.6,0.0,13.0,-,-,80150.4,f6f125a
eco-02,fec_stats,final,102.4,0.0,13.0,-,0,4404.1,b8b1e7c
eco-02,fec_stats_eco,final,95.1,0.0,12.5,-,0,4404.1,b8b1e7c
eco-02,fec_stats,sign-off (--only),108.8,0.0,9.7,-,-,1531.5,b8b1e7c
eco-02,fec_stats_eco,sign-off (--only),105.0,0.0,10.4,-,0,1531.5,b8b1e7c
ir-01,dunite_fec,sign-off (--only),94.9,0.0,4.6,-,-,1859.7,200fbb1
signoff-05,fec_slice,sign-off,80.8,0.0,7.3,0,0,6174.4,e1c6b5c
signoff-05,fec_stats,sign-off,67.4,0.0,9.8,0,0,1517.2,e1c6b5c
signoff-05,dunite_fec,sign-off,121.0,0.0,3.4,0,0,1890.0,e1c6b5c
signoff-05,fec_stats_eco,sign-off,67.5,0.0,9.9,0,0,1517.2,e1c6b5c
signoff-05,dunite_fec_eco,sign-off,115.6,0.0,3.4,0,0,1890.0,e1c6b5c
compact-01,fec_slice_compact,global route,33.0,0.0,10.7,0,-,-,4fb0866
compact-01,fec_slice_compact,final,54.2,0.0,8.5,0,0,8052.0,4fb0866
compact-01,fec_slice_compact,global route with free gaps,33.0,0.0,10.0,0,-,-,947f40e
compact-01,fec_slice_compact,final with free gaps,47.8,0.0,10.1,0,0,8031.9,947f40e
compact-02,fec_stats_compact,final with 30 ps on every clk port,49.0,0.0,15.1,0,0,4409.0,8ecc9fc
compact-02,fec_stats_compact,final with 55 ps on every clk port,16.1,0.0,5.4,0,0,4442.4,fab99df
compact-02,fec_stats_compact,final with 55 ps on sum and trig,55.9,0.0,10.5,0,0,-,a3c6eaf
signoff-06,fec_slice,sign-off,80.8,0.0,7.3,0,0,6174.4,cbd8b13
signoff-06,fec_stats,sign-off,67.4,0.0,9.8,0,0,1517.2,cbd8b13
signoff-06,dunite_fec,sign-off,121.0,0.0,3.4,0,0,1890.0,cbd8b13
signoff-06,fec_stats_eco,sign-off,67.5,0.0,9.9,0,0,1517.2,cbd8b13
signoff-06,dunite_fec_eco,sign-off,115.6,0.0,3.4,0,0,1890.0,cbd8b13
signoff-06,fec_slice_compact,sign-off,54.6,0.0,9.1,0,0,6177.5,cbd8b13
signoff-06,fec_stats_compact,sign-off,57.9,0.0,9.9,0,0,1536.5,cbd8b13
signoff-06,dunite_fec_compact,sign-off,65.6,0.0,8.7,0,0,1851.0,cbd8b13
signoff-06,fec_stats_compact_eco,sign-off,55.1,0.0,10.8,0,0,1536.5,cbd8b13
signoff-06,dunite_fec_compact_eco,sign-off,65.6,0.0,8.7,0,0,1851.0,cbd8b13
grade-01,fec_slice_1200,detailed placement,45.1,0.0,-,-,-,-,9885990
grade-01,fec_stats_1200,detailed placement,54.6,0.0,-,-,-,-,9885990
grade-01,dunite_fec_1200,detailed placement,80.4,0.0,-,-,-,-,9885990
grade-01,fec_slice_1200,final,18.6,0.0,13.5,-,-,-,9885990
grade-01,fec_stats_1200,final,15.3,0.0,8.5,-,-,-,9885990
grade-01,dunite_fec_1200,final,6.9,0.0,6.4,-,-,-,9885990
grade-01,fec_slice_1200,global route,23.1,0.0,13.4,0,-,-,48c18c6
grade-01,fec_stats_1200,global route,18.5,0.0,11.9,1,-,-,48c18c6
grade-02,fec_slice_1200,final,20.9,0.0,12.0,0,0,-,450f2aa
grade-02,fec_stats_1200,final,8.1,0.0,9.1,0,0,-,450f2aa
grade-02,dunite_fec_1200,final,7.2,0.0,13.3,0,0,-,450f2aa
grade-04,fec_stats_1200_eco,stats_eco with RVT stock,-93.2,-3459.9,8.3,-,-,-,4bd587c
grade-04,fec_stats_1200_eco,stats_eco with LVT stock,7.8,0.0,-,-,-,-,450f2aa
signoff-07,fec_slice_1200,sign-off,30.2,0.0,11.5,0,0,6333.6,4976a6d
signoff-07,fec_stats_1200,sign-off,27.0,0.0,10.8,0,0,1536.5,4976a6d
signoff-07,dunite_fec_1200,sign-off,48.6,0.0,12.0,0,0,1860.5,4976a6d
signoff-07,fec_stats_1200_eco,sign-off,29.2,0.0,12.5,0,0,1536.5,4976a6d
signoff-07,dunite_fec_1200_eco,sign-off,48.6,0.0,12.0,0,0,1860.5,4976a6d
grade-06,dunite_fec_1200,final,-3.4,-9.7,5.3,0,0,-,5f5e120
signoff-08,fec_slice,sign-off,80.8,0.0,7.3,0,0,6174.4,5f5e120
signoff-08,fec_stats,sign-off,67.4,0.0,9.8,0,0,1517.2,5f5e120
signoff-08,dunite_fec,sign-off,121.0,0.0,3.4,0,0,1890.0,5f5e120
signoff-08,fec_stats_eco,sign-off,67.5,0.0,9.9,0,0,1517.2,5f5e120
signoff-08,dunite_fec_eco,sign-off,115.6,0.0,3.4,0,0,1890.0,5f5e120
signoff-08,fec_slice_compact,sign-off,54.6,0.0,9.1,0,0,6177.5,5f5e120
signoff-08,fec_stats_compact,sign-off,57.9,0.0,9.9,0,0,1536.5,5f5e120
signoff-08,dunite_fec_compact,sign-off,65.6,0.0,8.7,0,0,1851.0,5f5e120
signoff-08,fec_stats_compact_eco,sign-off,55.1,0.0,10.8,0,0,1536.5,5f5e120
signoff-08,dunite_fec_compact_eco,sign-off,65.6,0.0,8.7,0,0,1851.0,5f5e120
signoff-08,fec_slice_1200,sign-off,30.2,0.0,11.5,0,0,6333.6,5f5e120
signoff-08,fec_stats_1200,sign-off,27.0,0.0,10.8,0,0,1536.5,5f5e120
signoff-08,dunite_fec_1200,sign-off,66.6,0.0,3.7,0,0,1871.7,5f5e120
signoff-08,fec_stats_1200_eco,sign-off,29.2,0.0,12.5,0,0,1536.5,5f5e120
signoff-08,dunite_fec_1200_eco,sign-off,66.6,0.0,3.7,0,0,1871.7,5f5e120
budget-01,dunite_fec,final,118.2,0.0,9.7,-,0,80140.2,70802e5 with uncommitted flow
budget-01,dunite_fec,sign-off (--only),116.6,0.0,7.8,-,-,-,70802e5 with uncommitted flow
signoff-09,fec_slice,sign-off,60.3,0.0,8.1,0,0,5743.3,aaa394c
signoff-09,fec_stats,sign-off,19.1,0.0,12.6,0,0,1512.9,aaa394c
signoff-09,dunite_fec,sign-off,11.4,0.0,13.0,0,0,1823.9,aaa394c
signoff-09,fec_stats_eco,sign-off,14.4,0.0,12.7,0,0,1512.9,aaa394c
signoff-09,dunite_fec_eco,sign-off,11.4,0.0,13.0,0,0,1823.9,aaa394c
signoff-09,fec_slice_compact,sign-off,54.6,0.0,9.1,0,0,6177.5,aaa394c
signoff-09,fec_stats_compact,sign-off,57.9,0.0,9.9,0,0,1536.5,aaa394c
signoff-09,dunite_fec_compact,sign-off,65.6,0.0,8.7,0,0,1851.0,aaa394c
signoff-09,fec_stats_compact_eco,sign-off,55.1,0.0,10.8,0,0,1536.5,aaa394c
signoff-09,dunite_fec_compact_eco,sign-off,65.6,0.0,8.7,0,0,1851.0,aaa394c
signoff-09,fec_slice_1200,sign-off,30.2,0.0,11.5,0,0,6333.6,aaa394c
signoff-09,fec_stats_1200,sign-off,27.0,0.0,10.8,0,0,1536.5,aaa394c
signoff-09,dunite_fec_1200,sign-off,66.6,0.0,3.7,0,0,1871.7,aaa394c
signoff-09,fec_stats_1200_eco,sign-off,29.2,0.0,12.5,0,0,1536.5,aaa394c
signoff-09,dunite_fec_1200_eco,sign-off,66.6,0.0,3.7,0,0,1871.7,aaa394c
signoff-10,fec_slice,sign-off,60.3,0.0,8.1,0,0,5743.3,835ec18
signoff-10,fec_stats,sign-off,19.1,0.0,12.6,0,0,1512.9,835ec18
signoff-10,dunite_fec,sign-off,11.4,0.0,13.0,0,0,1823.9,835ec18
signoff-10,fec_stats_eco,sign-off,14.4,0.0,12.7,0,0,1512.9,835ec18
signoff-10,dunite_fec_eco,sign-off,11.4,0.0,13.0,0,0,1823.9,835ec18
signoff-10,fec_slice_compact,sign-off,54.6,0.0,9.1,0,0,6177.5,835ec18
signoff-10,fec_stats_compact,sign-off,57.9,0.0,9.9,0,0,1536.5,835ec18
signoff-10,dunite_fec_compact,sign-off,65.6,0.0,8.7,0,0,1851.0,835ec18
signoff-10,fec_stats_compact_eco,sign-off,55.1,0.0,10.8,0,0,1536.5,835ec18
signoff-10,dunite_fec_compact_eco,sign-off,65.6,0.0,8.7,0,0,1851.0,835ec18
signoff-10,fec_slice_1200,sign-off,30.2,0.0,11.5,0,0,6333.6,835ec18
signoff-10,fec_stats_1200,sign-off,27.0,0.0,10.8,0,0,1536.5,835ec18
signoff-10,dunite_fec_1200,sign-off,66.6,0.0,3.7,0,0,1871.7,835ec18
signoff-10,fec_stats_1200_eco,sign-off,29.2,0.0,12.5,0,0,1536.5,835ec18
signoff-10,dunite_fec_1200_eco,sign-off,66.6,0.0,3.7,0,0,1871.7,835ec18
signoff-11,fec_slice,sign-off,54.0,0.0,6.4,0,0,5843.4,ffd5f11
signoff-11,fec_stats,sign-off,34.1,0.0,6.9,0,0,1597.3,83874d6
signoff-11,fec_slice_compact,sign-off,49.2,0.0,10.3,0,0,6324.2,ffd5f11
signoff-11,fec_stats_compact,sign-off,66.5,0.0,8.5,0,0,1649.5,83874d6
signoff-11,fec_slice_1200,sign-off,21.3,0.0,11.5,0,0,6436.9,ffd5f11
signoff-11,fec_stats_1200,sign-off,26.3,0.0,8.4,0,0,1630.4,83874d6
signoff-12,fec_slice,sign-off,44.5,0.0,10.3,0,0,5914.3,6d31532
signoff-12,fec_stats,sign-off,45.8,0.0,9.8,0,0,1563.0,6d31532
signoff-12,fec_stats_eco,sign-off,45.0,0.0,9.8,0,0,1563.0,feea2a9
signoff-12,fec_stats_compact,sign-off,39.7,0.0,10.9,0,0,1618.8,6d31532
signoff-12,fec_slice_1200,sign-off,27.8,0.0,11.2,0,0,6578.4,feea2a9
signoff-12,fec_stats_1200,sign-off,36.4,0.0,10.8,0,0,1616.5,feea2a9
signoff-12,fec_stats_1200_eco,sign-off,25.3,0.0,10.7,0,0,1616.5,feea2a9
eco-04,fec_stats_compact_eco,sign-off (--only),34.9,0.0,1.7,-,-,-,feea2a9
eco-04,fec_stats_compact_eco,sign-off (--only),34.3,0.0,5.6,-,-,-,7b7045f
scan-01,dunite_fec_compact,sign-off (--only),64.9,0.0,6.3,-,-,-,49d61fa
signoff-13,fec_stats,sign-off,20.2,0.0,11.4,0,0,1570.4,b8f4b27
signoff-13,fec_stats_compact,sign-off,39.7,0.0,10.9,0,0,1618.8,b8f4b27
signoff-13,fec_stats_1200,sign-off,36.4,0.0,10.8,0,0,1616.5,b8f4b27
signoff-13,fec_stats_1200_eco,sign-off,21.7,0.0,10.7,0,0,1616.5,b8f4b27
signoff-13,fec_stats_eco,sign-off,18.6,0.0,10.6,0,0,1570.4,951d899
signoff-13,fec_stats_compact_eco,sign-off,34.3,0.0,5.6,0,0,1618.8,951d899
signoff-13,fec_slice,sign-off,16.2,0.0,12.1,0,0,5943.2,9d8f340
signoff-13,fec_slice_1200,sign-off,24.5,0.0,10.7,0,0,6410.0,9d8f340
