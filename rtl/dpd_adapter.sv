// Macquarie-DPD adapter top level.
module dpd_adapter #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  // CAPTURE PORTS
  input  logic [127:0] cap0_tdata,
  input  logic         cap0_tvalid,
  output logic         cap0_tready,
  input  logic [127:0] cap1_tdata,
  input  logic         cap1_tvalid,
  output logic         cap1_tready,

  // COEFFICIENT PORT
  output logic [71:0]  coef_data,
  output logic         coef_valid,
  input  logic         coef_ready,

  // REGISTER RING
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,

  // SCAN
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // Resets
  logic         rst;
  logic         ring_rst;
  logic         core_rst_at_ring;
  logic         ring_rst_at_core;

  // Capture and basis
  logic         space0;
  logic         space1;
  logic         ready;
  logic         transfer;
  logic         cap_rd_en;
  logic [7:0]   cap_rd_addr;
  logic [127:0] cap0_rd_data;
  logic [127:0] cap1_rd_data;
  logic [1:0]   full0;
  logic [1:0]   full1;
  logic [39:0]  band0_energy0;
  logic [39:0]  band0_energy1;
  logic [39:0]  band1_energy0;
  logic [39:0]  band1_energy1;
  logic [1:0]   release_half;

  // Threshold stores
  logic         thr_rd_en;
  logic [5:0]   thr_rd_addr;
  logic [27:0]  thr0_rd_data;
  logic [27:0]  thr1_rd_data;
  logic         thr_wr_valid;
  logic         thr_wr_band;
  logic [5:0]   thr_wr_addr;
  logic [27:0]  thr_wr_data;
  logic         thr0_wr_done;
  logic         thr1_wr_done;

  // Basis requests and terms
  logic         sample_req;
  logic         sample_half;
  logic [7:0]   sample_index;
  logic [2:0]   sample_set;
  logic [1:0]   sample_silent;
  logic         sample_done;
  logic         phi_valid;
  logic         phi_band;
  logic [4:0]   phi_index;
  logic [17:0]  phi_re;
  logic [17:0]  phi_im;
  logic         d_valid;
  logic         d_band;
  logic [15:0]  d_re;
  logic [15:0]  d_im;

  // Control values and status
  logic         ctl_valid;
  logic         ctl_run;
  logic         ctl_init;
  logic [15:0]  ctl_lambda;
  logic [17:0]  ctl_inv_lambda;
  logic [2:0]   ctl_set;
  logic [15:0]  ctl_throttle;
  logic [15:0]  ctl_floor;
  logic         stat_running;
  logic [1:0]   stat_silent;
  logic [1:0]   stat_ceiling;
  logic         stat_init_busy;
  logic         stat_pending;
  logic [31:0]  stat_updates;
  logic [31:0]  stat_applied;

  // Update engine
  logic [LANES-1:0]        lane_op_valid;
  logic [LANES-1:0][2:0]   lane_op_step;
  logic [LANES-1:0][4:0]   lane_op_row;
  logic [LANES-1:0][4:0]   lane_op_col;
  logic [LANES-1:0]        lane_op_band;
  logic [LANES-1:0]        lane_op_held;
  logic                    hub_op_valid;
  logic [2:0]              hub_op_step;
  logic [4:0]              hub_op_row;
  logic [4:0]              hub_op_col;
  logic                    hub_op_band;
  logic                    phi_swap;
  logic                    w_clear;
  logic [15:0]             upd_lambda;
  logic [17:0]             upd_inv_lambda;
  logic                    ceiling;
  logic [LANES-1:0][23:0]  lane_pi_re;
  logic [LANES-1:0][23:0]  lane_pi_im;
  logic [LANES-1:0][17:0]  lane_p_col_re;
  logic [LANES-1:0][17:0]  lane_p_col_im;
  logic [LANES-1:0][47:0]  lane_acc_re;
  logic [LANES-1:0][47:0]  lane_acc_im;
  logic [LANES-1:0][31:0]  lane_delta_re;
  logic [LANES-1:0][31:0]  lane_delta_im;
  logic [LANES-1:0]        lane_ceiling;
  logic [LANES-1:0][18:0]  bc_re;
  logic [LANES-1:0][18:0]  bc_im;
  logic [LANES-1:0][23:0]  s2_a_re;
  logic [LANES-1:0][23:0]  s2_a_im;
  logic [LANES-1:0][18:0]  s2_b_re;
  logic [LANES-1:0][18:0]  s2_b_im;
  logic [LANES-1:0]        inv_valid;
  logic [LANES-1:0][17:0]  inv_lambda_eff;
  logic                    alpha_valid;
  logic                    alpha_first;
  logic                    alpha_last;
  logic [2:0]              alpha_lane;
  logic [17:0]             alpha_phi_re;
  logic [17:0]             alpha_phi_im;
  logic [15:0]             lambda_eff;
  logic [LANES-1:0]        r_valid;
  logic [LANES-1:0][17:0]  r;
  logic                    coef_start;
  logic                    coef_band;
  logic                    coef_held;
  logic                    set_done;
  logic                    set_done_band;
  logic                    coef_rd_en;
  logic                    coef_rd_free;
  logic                    coef_rd_band;
  logic [4:0]              coef_rd_index;
  logic [63:0]             coef_rd_data;

  // RESETS
  dpd_reset_sync u_core_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  dpd_reset_sync u_ring_reset (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .rst   (ring_rst)
  );

  dpd_reset_sync u_core_reset_at_ring (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .rst   (core_rst_at_ring)
  );

  dpd_reset_sync u_ring_reset_at_core (
    .clk   (clk),
    .rst_n (ring_rst_n),
    .rst   (ring_rst_at_core)
  );

  // CAPTURE
  // One ready for both ports, so beats of the two bands transfer together.
  // The capture mux raises both tvalid signals together; a ready that also
  // waited for the other port's tvalid would make a port-to-port path with
  // both 340 ps budgets on it, which no layout meets.
  assign ready = space0 & space1 & ~cap_rd_en;
  assign transfer = ready & cap0_tvalid & cap1_tvalid;
  assign cap0_tready = ready;
  assign cap1_tready = ready;

  a_paired_valid: assert property (@(posedge clk) disable iff (rst !== 1'b0) ready |-> cap0_tvalid == cap1_tvalid);

  dpd_capture u_capture0 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .tdata        (cap0_tdata),
    .transfer     (transfer),
    .space        (space0),
    .release_half (release_half),
    .full         (full0),
    .energy0      (band0_energy0),
    .energy1      (band0_energy1),
    .cap_rd_en    (cap_rd_en),
    .cap_rd_addr  (cap_rd_addr),
    .cap_rd_data  (cap0_rd_data)
  );

  dpd_capture u_capture1 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .tdata        (cap1_tdata),
    .transfer     (transfer),
    .space        (space1),
    .release_half (release_half),
    .full         (full1),
    .energy0      (band1_energy0),
    .energy1      (band1_energy1),
    .cap_rd_en    (cap_rd_en),
    .cap_rd_addr  (cap_rd_addr),
    .cap_rd_data  (cap1_rd_data)
  );

  // THRESHOLD STORES
  dpd_threshold_store #(
    .BAND (1'b0)
  ) u_threshold0 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .thr_rd_en    (thr_rd_en),
    .thr_rd_addr  (thr_rd_addr),
    .thr_rd_data  (thr0_rd_data),
    .thr_wr_valid (thr_wr_valid),
    .thr_wr_band  (thr_wr_band),
    .thr_wr_addr  (thr_wr_addr),
    .thr_wr_data  (thr_wr_data),
    .thr_wr_done  (thr0_wr_done)
  );

  dpd_threshold_store #(
    .BAND (1'b1)
  ) u_threshold1 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .thr_rd_en    (thr_rd_en),
    .thr_rd_addr  (thr_rd_addr),
    .thr_rd_data  (thr1_rd_data),
    .thr_wr_valid (thr_wr_valid),
    .thr_wr_band  (thr_wr_band),
    .thr_wr_addr  (thr_wr_addr),
    .thr_wr_data  (thr_wr_data),
    .thr_wr_done  (thr1_wr_done)
  );

  // BASIS
  dpd_basis u_basis (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .sample_req    (sample_req),
    .sample_half   (sample_half),
    .sample_index  (sample_index),
    .sample_set    (sample_set),
    .sample_silent (sample_silent),
    .sample_done   (sample_done),
    .cap_rd_en     (cap_rd_en),
    .cap_rd_addr   (cap_rd_addr),
    .cap0_rd_data  (cap0_rd_data),
    .cap1_rd_data  (cap1_rd_data),
    .thr_rd_en     (thr_rd_en),
    .thr_rd_addr   (thr_rd_addr),
    .thr0_rd_data  (thr0_rd_data),
    .thr1_rd_data  (thr1_rd_data),
    .phi_valid     (phi_valid),
    .phi_band      (phi_band),
    .phi_index     (phi_index),
    .phi_re        (phi_re),
    .phi_im        (phi_im),
    .d_valid       (d_valid),
    .d_band        (d_band),
    .d_re          (d_re),
    .d_im          (d_im)
  );

  // REGISTER RING
  dpd_ring_bridge #(
    .LANES (LANES)
  ) u_ring (
    .clk              (clk),
    .rst              (rst),
    .ring_rst_at_core (ring_rst_at_core),
    .ring_clk         (ring_clk),
    .ring_rst         (ring_rst),
    .core_rst_at_ring (core_rst_at_ring),
    .ring_in_data     (ring_in_data),
    .ring_in_valid    (ring_in_valid),
    .ring_out_data    (ring_out_data),
    .ring_out_valid   (ring_out_valid),
    .ctl_valid        (ctl_valid),
    .ctl_run          (ctl_run),
    .ctl_init         (ctl_init),
    .ctl_lambda       (ctl_lambda),
    .ctl_inv_lambda   (ctl_inv_lambda),
    .ctl_set          (ctl_set),
    .ctl_throttle     (ctl_throttle),
    .ctl_floor        (ctl_floor),
    .thr_wr_valid     (thr_wr_valid),
    .thr_wr_band      (thr_wr_band),
    .thr_wr_addr      (thr_wr_addr),
    .thr_wr_data      (thr_wr_data),
    .thr_wr_done      (thr0_wr_done | thr1_wr_done),
    .stat_running     (stat_running),
    .stat_silent      (stat_silent),
    .stat_ceiling     (stat_ceiling),
    .stat_init_busy   (stat_init_busy),
    .stat_pending     (stat_pending),
    .stat_updates     (stat_updates),
    .stat_applied     (stat_applied)
  );

  // UPDATE ENGINE
  // The captures fill their halves in step. A half counts as full once both
  // bands hold it.
  dpd_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk            (clk),
    .rst            (rst),
    .full           (full0 & full1),
    .band0_energy0  (band0_energy0),
    .band0_energy1  (band0_energy1),
    .band1_energy0  (band1_energy0),
    .band1_energy1  (band1_energy1),
    .half_release   (release_half),
    .sample_req     (sample_req),
    .sample_half    (sample_half),
    .sample_index   (sample_index),
    .sample_set     (sample_set),
    .sample_silent  (sample_silent),
    .sample_done    (sample_done),
    .ctl_valid      (ctl_valid),
    .ctl_run        (ctl_run),
    .ctl_init       (ctl_init),
    .ctl_lambda     (ctl_lambda),
    .ctl_inv_lambda (ctl_inv_lambda),
    .ctl_set        (ctl_set),
    .ctl_throttle   (ctl_throttle),
    .ctl_floor      (ctl_floor),
    .stat_running   (stat_running),
    .stat_silent    (stat_silent),
    .stat_ceiling   (stat_ceiling),
    .stat_init_busy (stat_init_busy),
    .stat_pending   (stat_pending),
    .stat_updates   (stat_updates),
    .stat_applied   (stat_applied),
    .lane_op_valid  (lane_op_valid),
    .lane_op_step   (lane_op_step),
    .lane_op_row    (lane_op_row),
    .lane_op_col    (lane_op_col),
    .lane_op_band   (lane_op_band),
    .lane_op_held   (lane_op_held),
    .hub_op_valid   (hub_op_valid),
    .hub_op_step    (hub_op_step),
    .hub_op_row     (hub_op_row),
    .hub_op_col     (hub_op_col),
    .hub_op_band    (hub_op_band),
    .phi_swap       (phi_swap),
    .w_clear        (w_clear),
    .upd_lambda     (upd_lambda),
    .upd_inv_lambda (upd_inv_lambda),
    .ceiling        (ceiling),
    .coef_start     (coef_start),
    .coef_band      (coef_band),
    .coef_held      (coef_held),
    .set_done       (set_done),
    .set_done_band  (set_done_band)
  );

  dpd_hub #(
    .LANES (LANES)
  ) u_hub (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .phi_valid      (phi_valid),
    .phi_band       (phi_band),
    .phi_index      (phi_index),
    .phi_re         (phi_re),
    .phi_im         (phi_im),
    .d_valid        (d_valid),
    .d_band         (d_band),
    .d_re           (d_re),
    .d_im           (d_im),
    .phi_swap       (phi_swap),
    .w_clear        (w_clear),
    .op_valid       (hub_op_valid),
    .op_step        (hub_op_step),
    .op_row         (hub_op_row),
    .op_col         (hub_op_col),
    .op_band        (hub_op_band),
    .upd_lambda     (upd_lambda),
    .upd_inv_lambda (upd_inv_lambda),
    .ceiling        (ceiling),
    .lane_p_col_re  (lane_p_col_re),
    .lane_p_col_im  (lane_p_col_im),
    .lane_acc_re    (lane_acc_re),
    .lane_acc_im    (lane_acc_im),
    .lane_delta_re  (lane_delta_re),
    .lane_delta_im  (lane_delta_im),
    .lane_ceiling   (lane_ceiling),
    .bc_re          (bc_re),
    .bc_im          (bc_im),
    .s2_a_re        (s2_a_re),
    .s2_a_im        (s2_a_im),
    .s2_b_re        (s2_b_re),
    .s2_b_im        (s2_b_im),
    .inv_valid      (inv_valid),
    .inv_lambda_eff (inv_lambda_eff),
    .alpha_valid    (alpha_valid),
    .alpha_first    (alpha_first),
    .alpha_last     (alpha_last),
    .alpha_lane     (alpha_lane),
    .alpha_phi_re   (alpha_phi_re),
    .alpha_phi_im   (alpha_phi_im),
    .lambda_eff     (lambda_eff),
    .coef_rd_en     (coef_rd_en),
    .coef_rd_band   (coef_rd_band),
    .coef_rd_index  (coef_rd_index),
    .coef_rd_free   (coef_rd_free),
    .coef_rd_data   (coef_rd_data)
  );

  dpd_gain #(
    .LANES (LANES)
  ) u_gain (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .alpha_valid  (alpha_valid),
    .alpha_first  (alpha_first),
    .alpha_last   (alpha_last),
    .alpha_lane   (alpha_lane),
    .alpha_phi_re (alpha_phi_re),
    .alpha_phi_im (alpha_phi_im),
    .lane_pi_re   (lane_pi_re),
    .lane_pi_im   (lane_pi_im),
    .lambda_eff   (lambda_eff),
    .r_valid      (r_valid),
    .r            (r)
  );

  // Each lane holds its own matrix banks.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    dpd_lane #(
      .LANES (LANES),
      .LANE  (lane)
    ) u_lane (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .op_valid       (lane_op_valid[lane]),
      .op_step        (lane_op_step[lane]),
      .op_row         (lane_op_row[lane]),
      .op_col         (lane_op_col[lane]),
      .op_band        (lane_op_band[lane]),
      .op_held        (lane_op_held[lane]),
      .bc_re          (bc_re[lane]),
      .bc_im          (bc_im[lane]),
      .s2_a_re        (s2_a_re[lane]),
      .s2_a_im        (s2_a_im[lane]),
      .s2_b_re        (s2_b_re[lane]),
      .s2_b_im        (s2_b_im[lane]),
      .inv_valid      (inv_valid[lane]),
      .inv_lambda_eff (inv_lambda_eff[lane]),
      .r_valid        (r_valid[lane]),
      .r_in           (r[lane]),
      .pi_re          (lane_pi_re[lane]),
      .pi_im          (lane_pi_im[lane]),
      .p_col_re       (lane_p_col_re[lane]),
      .p_col_im       (lane_p_col_im[lane]),
      .acc_re         (lane_acc_re[lane]),
      .acc_im         (lane_acc_im[lane]),
      .delta_re       (lane_delta_re[lane]),
      .delta_im       (lane_delta_im[lane]),
      .ceiling        (lane_ceiling[lane])
    );
  end

  dpd_coef u_coef (
    .clk           (clk),
    .rst           (rst),
    .start         (coef_start),
    .start_band    (coef_band),
    .start_held    (coef_held),
    .set_done      (set_done),
    .set_done_band (set_done_band),
    .rd_en         (coef_rd_en),
    .rd_free       (coef_rd_free),
    .rd_band       (coef_rd_band),
    .rd_index      (coef_rd_index),
    .rd_data       (coef_rd_data),
    .coef_data     (coef_data),
    .coef_valid    (coef_valid),
    .coef_ready    (coef_ready)
  );

  // SCAN
  // The chains are stitched in the layout.
  assign scan_out = '0;

endmodule
