bind pcp_cfg_port coef_latency_monitor u_coef_latency (
  .clk         (clk),
  .rst_n       (rst_n),
  .cfg_clk     (cfg_clk),
  .cfg_rst_n   (cfg_rst_n),
  .cfg_req     (cfg_req),
  .cfg_addr    (cfg_addr),
  .cfg_ack     (cfg_ack),
  .reg_valid   (reg_valid),
  .reg_write   (reg_write),
  .reg_address (reg_address),
  .reg_done    (reg_done)
);
