spare_g33_SDFHx1_0	u_cfg_bridge.station_mask[0]$_SDFFE_PP0P_
spare_g30_SDFHx1_0	u_cfg_bridge.station_mask[1]$_SDFFE_PP0P_
spare_g34_SDFHx1_0	u_cfg_bridge.station_mask[2]$_SDFFE_PP0P_
spare_g31_SDFHx1_0	u_cfg_bridge.station_mask[3]$_SDFFE_PP0P_
