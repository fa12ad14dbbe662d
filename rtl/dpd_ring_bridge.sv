// Ring node with its three crossings to the core clock domain.
module dpd_ring_bridge #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        ring_rst_at_core,   // ring reset, synchronized to clk

  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        core_rst_at_ring,   // core reset, synchronized to ring_clk

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  // CONTROL VALUES
  output logic        ctl_valid,
  output logic        ctl_run,
  output logic        ctl_init,
  output logic [15:0] ctl_lambda,
  output logic [17:0] ctl_inv_lambda,
  output logic [2:0]  ctl_set,
  output logic [15:0] ctl_throttle,
  output logic [15:0] ctl_floor,

  // THRESHOLD WRITES
  output logic        thr_wr_valid,
  output logic        thr_wr_band,
  output logic [5:0]  thr_wr_addr,
  output logic [27:0] thr_wr_data,
  input  logic        thr_wr_done,

  // STATUS
  input  logic        stat_running,
  input  logic [1:0]  stat_silent,
  input  logic [1:0]  stat_ceiling,
  input  logic        stat_init_busy,
  input  logic        stat_pending,
  input  logic [31:0] stat_updates,
  input  logic [31:0] stat_applied
);

  localparam int CTL_BITS = 71;
  localparam int THR_BITS = 35;
  localparam int STAT_BITS = 71;

  logic                 ring_ctl_start;
  logic                 ring_ctl_run;
  logic                 ring_ctl_init;
  logic [15:0]          ring_ctl_lambda;
  logic [17:0]          ring_ctl_inv_lambda;
  logic [2:0]           ring_ctl_set;
  logic [15:0]          ring_ctl_throttle;
  logic [15:0]          ring_ctl_floor;
  logic                 ring_ctl_busy;
  logic                 ring_ctl_done;
  logic [CTL_BITS-1:0]  ctl_word;

  logic                 ring_thr_start;
  logic                 ring_thr_band;
  logic [5:0]           ring_thr_addr;
  logic [27:0]          ring_thr_data;
  logic                 ring_thr_busy;
  logic                 ring_thr_done;
  logic                 ring_thr_abort;
  logic [THR_BITS-1:0]  thr_word;

  logic                 ring_stat_valid;
  logic                 ring_stat_ack;
  logic [STAT_BITS-1:0] ring_stat_word;
  logic [STAT_BITS-1:0] stat_word;

  // RING NODE
  dpd_ring_node #(
    .LANES (LANES)
  ) u_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .core_rst       (core_rst_at_ring),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ctl_start      (ring_ctl_start),
    .ctl_run        (ring_ctl_run),
    .ctl_init       (ring_ctl_init),
    .ctl_lambda     (ring_ctl_lambda),
    .ctl_inv_lambda (ring_ctl_inv_lambda),
    .ctl_set        (ring_ctl_set),
    .ctl_throttle   (ring_ctl_throttle),
    .ctl_floor      (ring_ctl_floor),
    .ctl_busy       (ring_ctl_busy),
    .ctl_done       (ring_ctl_done),
    .thr_start      (ring_thr_start),
    .thr_band       (ring_thr_band),
    .thr_addr       (ring_thr_addr),
    .thr_data       (ring_thr_data),
    .thr_busy       (ring_thr_busy),
    .thr_done       (ring_thr_done),
    .thr_abort      (ring_thr_abort),
    .stat_valid     (ring_stat_valid),
    .stat_ack       (ring_stat_ack),
    .stat_running   (ring_stat_word[70]),
    .stat_silent    (ring_stat_word[69:68]),
    .stat_ceiling   (ring_stat_word[67:66]),
    .stat_init_busy (ring_stat_word[65]),
    .stat_pending   (ring_stat_word[64]),
    .stat_updates   (ring_stat_word[63:32]),
    .stat_applied   (ring_stat_word[31:0])
  );

  // CONTROL CHANNEL
  // The sequencer takes the values in the cycle of ctl_valid, so the word is
  // acknowledged at once.
  dpd_cdc_handshake #(
    .W (CTL_BITS)
  ) u_ctl_channel (
    .src_clk      (ring_clk),
    .src_rst      (ring_rst),
    .src_peer_rst (core_rst_at_ring),
    .src_start    (ring_ctl_start),
    .src_data     ({ring_ctl_run, ring_ctl_init, ring_ctl_lambda, ring_ctl_inv_lambda,
                    ring_ctl_set, ring_ctl_throttle, ring_ctl_floor}),
    .src_busy     (ring_ctl_busy),
    .src_done     (ring_ctl_done),
    .src_abort    (),
    .dst_clk      (clk),
    .dst_rst      (rst),
    .dst_peer_rst (ring_rst_at_core),
    .dst_valid    (ctl_valid),
    .dst_data     (ctl_word),
    .dst_ack      (ctl_valid)
  );

  assign {ctl_run, ctl_init, ctl_lambda, ctl_inv_lambda, ctl_set, ctl_throttle, ctl_floor} = ctl_word;

  // THRESHOLD CHANNEL
  dpd_cdc_handshake #(
    .W (THR_BITS)
  ) u_thr_channel (
    .src_clk      (ring_clk),
    .src_rst      (ring_rst),
    .src_peer_rst (core_rst_at_ring),
    .src_start    (ring_thr_start),
    .src_data     ({ring_thr_band, ring_thr_addr, ring_thr_data}),
    .src_busy     (ring_thr_busy),
    .src_done     (ring_thr_done),
    .src_abort    (ring_thr_abort),
    .dst_clk      (clk),
    .dst_rst      (rst),
    .dst_peer_rst (ring_rst_at_core),
    .dst_valid    (thr_wr_valid),
    .dst_data     (thr_word),
    .dst_ack      (thr_wr_done)
  );

  assign {thr_wr_band, thr_wr_addr, thr_wr_data} = thr_word;

  // STATUS CHANNEL
  // The core side starts a new snapshot as soon as the last one is done.
  assign stat_word = {stat_running, stat_silent, stat_ceiling, stat_init_busy, stat_pending,
                      stat_updates, stat_applied};

  dpd_cdc_handshake #(
    .W (STAT_BITS)
  ) u_stat_channel (
    .src_clk      (clk),
    .src_rst      (rst),
    .src_peer_rst (ring_rst_at_core),
    .src_start    (1'b1),
    .src_data     (stat_word),
    .src_busy     (),
    .src_done     (),
    .src_abort    (),
    .dst_clk      (ring_clk),
    .dst_rst      (ring_rst),
    .dst_peer_rst (core_rst_at_ring),
    .dst_valid    (ring_stat_valid),
    .dst_data     (ring_stat_word),
    .dst_ack      (ring_stat_ack)
  );

endmodule
