run,commit,stage,lanes,cells,core_wns_ps,core_tns_ns,hold_ps,overflow,drc,area_um2,die_um,note
trial1,5b02717,place,8,155043,-758.2,-662.3,1.4,n/a,n/a,22936,525.312x105.030,front-end input and reset paths; macro pitch too short
trial2,503259f,place,8,123561,-704.1,-643.6,-15.0,n/a,n/a,18454,487.728x97.470,slice reworked; front-end input and reset paths remain
trial3,72292f4,place,8,126227,-7.4,-0.012,-15.8,n/a,n/a,18744,491.616x98.280,front-end port registered; within 5% of the period
