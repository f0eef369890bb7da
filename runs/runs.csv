run,date,level,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,area um2,note
2026-12-25-lane-trial-placement,2026-12-25,scu_lane,place,21.2,0.0,3.3,0.0992,n/a,22818,"LANE_MULTIPLIERS 3, 52,951 cells; 8 scan chains of 1,452 flops; ideal clocks"
2026-12-25-lane-trial-placement,2026-12-25,scu_top,place,-416.2,-929048.5,21.2,0.0965,n/a,350548,"area with the lanes; 7 core chains of 1,990 flops; reducer and finisher paths"
2026-12-25-lane-trial-placement,2026-12-25,scu_lane,place,-67.7,-13251.7,3.2,0.0994,n/a,21769,"LANE_MULTIPLIERS 2, 46,632 cells; every port at 650 ps; lane_id unregistered"
