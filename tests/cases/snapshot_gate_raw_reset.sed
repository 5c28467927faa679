/u_pclk_snapshot\.g_lane\[3\]\.u_snap_gate\.u_icg /,/);/s/\.ENA([^)]*)/.ENA(pclk_rst_n)/
