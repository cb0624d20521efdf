run,stage,rtl,cells,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
place1,place,first full RTL,81273,-8.0,-15.9,2.8,routable (tightest 116%),not routed,29071,ideal clocks; chain check and pin regions mended after it
place2,place,full RTL of 20:22,80179,-18.8,-96.8,-1.3,routable (tightest 116%),not routed,29289,ideal clocks; west pins between the store and the sampler; layout keeps synthesis's barred cells
place3,place,full RTL of 20:31,80662,-28.0,-403.9,-1.9,routable (tightest 118%),not routed,29387,floorplan check found two moment banks overlapping after place_macro moved one onto a track
place4,place,full RTL of 20:44,76457,-34.9,-36.6,2.9,routable (tightest 117%),not routed,28403,new outline 271.512 x 217.620 um; west pins sized from their counts; floorplan check clean; early sign-off constraint checks pass
