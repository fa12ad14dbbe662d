// Toggle request and acknowledge crossing with the word held in the source.
module dpd_cdc_handshake #(
  parameter int W = 8
) (
  input  logic         src_clk,
  input  logic         src_rst,
  input  logic         src_peer_rst,   // destination reset, synchronized to src_clk
  input  logic         src_start,
  input  logic [W-1:0] src_data,
  output logic         src_busy,
  output logic         src_done,
  output logic         src_abort,

  input  logic         dst_clk,
  input  logic         dst_rst,
  input  logic         dst_peer_rst,   // source reset, synchronized to dst_clk
  output logic         dst_valid,
  output logic [W-1:0] dst_data,
  input  logic         dst_ack
);

  logic         src_toggle;
  logic         src_pending;
  logic [W-1:0] src_hold;
  logic         src_ack_sync;
  logic         src_match;
  logic         src_match_last;
  logic         src_idle;
  logic         src_accept;

  logic         dst_req_sync;
  logic         dst_toggle;
  logic         dst_level;
  logic         dst_new;
  logic         dst_new_last;
  logic         dst_capture;
  logic         dst_release;

  // SOURCE
  dpd_sync u_ack_sync (
    .clk (src_clk),
    .d   (dst_toggle),
    .q   (src_ack_sync)
  );

  // A toggle that a peer reset clears can arrive one edge before the
  // synchronized reset itself. Requiring the match for two cycles closes
  // that window, so a reset is never taken for an acknowledge.
  assign src_match = src_ack_sync == src_toggle;
  assign src_idle = ~src_pending & src_match & src_match_last & ~src_peer_rst;
  assign src_accept = src_start & src_idle;
  assign src_busy = ~src_idle;

  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      src_toggle <= 1'b0;
      src_pending <= 1'b0;
      src_match_last <= 1'b0;
      src_done <= 1'b0;
      src_abort <= 1'b0;
    end else begin
      src_match_last <= src_match;
      src_done <= 1'b0;
      src_abort <= 1'b0;
      if (src_peer_rst) begin
        src_toggle <= 1'b0;
        src_pending <= 1'b0;
        src_abort <= src_pending;
      end else if (src_accept) begin
        src_toggle <= ~src_toggle;
        src_pending <= 1'b1;
      end else if (src_pending & src_match & src_match_last) begin
        src_pending <= 1'b0;
        src_done <= 1'b1;
      end
    end
  end

  // No reset on the held word, so a source reset never changes it under a
  // capture in the destination.
  always_ff @(posedge src_clk) begin
    if (src_accept)
      src_hold <= src_data;
  end

  // DESTINATION
  dpd_sync u_req_sync (
    .clk (dst_clk),
    .d   (src_toggle),
    .q   (dst_req_sync)
  );

  // The same two-cycle rule as in the source keeps a toggle cleared by a
  // source reset from being captured as a request.
  assign dst_new = dst_req_sync != dst_toggle;
  assign dst_capture = ~dst_valid & dst_new & dst_new_last & ~dst_peer_rst;
  assign dst_release = dst_valid & dst_ack;

  // dst_level is the request level of the word on offer. While the source is
  // in reset both toggles are brought to zero, and a word still on offer is
  // acknowledged locally without answering the source.
  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      dst_toggle <= 1'b0;
      dst_level <= 1'b0;
      dst_valid <= 1'b0;
      dst_new_last <= 1'b0;
    end else begin
      dst_new_last <= dst_new;
      if (dst_peer_rst) begin
        dst_toggle <= 1'b0;
        dst_level <= 1'b0;
      end else if (dst_release) begin
        dst_toggle <= dst_level;
      end else if (dst_capture) begin
        dst_level <= dst_req_sync;
      end
      if (dst_release)
        dst_valid <= 1'b0;
      else if (dst_capture)
        dst_valid <= 1'b1;
    end
  end

  always_ff @(posedge dst_clk) begin
    if (dst_rst)
      dst_data <= '0;
    else if (dst_capture)
      dst_data <= src_hold;
  end

endmodule
