violation type: Short
	srcs: net:_002_ net:_006_
	bbox = (4.4280, 0.5940) - (4.4460, 0.6120) on Layer M3
violation type: Min Area
	srcs: net:_005_
	bbox = (2.3310, 0.6570) - (2.3490, 0.6930) on Layer M1
violation type: Metal Spacing
	srcs: net:eco_net_3 net:spare_a0_low
	bbox = (14.0000, 1.0260) - (14.0400, 1.0440) on Layer M2
