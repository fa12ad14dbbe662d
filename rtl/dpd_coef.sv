// Coefficient port: 24 beats of w for every update, in index order.
module dpd_coef (
  input  logic        clk,
  input  logic        rst,

  // Sets to send, in update order
  input  logic        start,
  input  logic        start_band,
  input  logic        start_held,
  output logic        set_done,
  output logic        set_done_band,

  // Read port of the hub, one cycle from request to data
  output logic        rd_en,
  output logic        rd_band,
  output logic [4:0]  rd_index,
  input  logic        rd_free,
  input  logic [63:0] rd_data,

  // Port
  output logic [71:0] coef_data,
  output logic        coef_valid,
  input  logic        coef_ready
);

  // SET QUEUE
  // At most one set of each band waits, because a band's next update does
  // not start before its set has left.
  logic [1:0] queue_count;
  logic       queue_band [2];
  logic       queue_held [2];
  logic       active;
  logic       active_band;
  logic       active_held;
  logic       pop;
  logic       queue_slot;                // entry that a new set takes
  logic       fetch;
  logic       fetch_last;

  assign fetch_last = fetch && rd_index == 5'd23;
  assign pop = (!active || fetch_last) && queue_count != '0;
  assign queue_slot = 1'(queue_count - 2'(pop));

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      active <= 1'b0;
    end else begin
      queue_count <= queue_count + 2'(start) - 2'(pop);
      if (!active || fetch_last)
        active <= queue_count != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      active_band <= queue_band[0];
      active_held <= queue_held[0];
      queue_band[0] <= queue_band[1];
      queue_held[0] <= queue_held[1];
    end
    if (start) begin
      queue_band[queue_slot] <= start_band;
      queue_held[queue_slot] <= start_held;
    end
  end

  // READS
  // Up to three beats are fetched ahead of the port, so that the beats
  // leave one a cycle and coef_ready reaches no read request.
  typedef struct packed {
    logic        held;
    logic        band;
    logic [4:0]  index;
    logic [63:0] w;
  } beat_t;

  beat_t      buffer [3];
  logic [1:0] buffer_count;
  logic       in_flight;
  logic       flight_held;
  logic       flight_band;
  logic [4:0] flight_index;
  logic       take;
  logic       accept;
  logic [1:0] buffer_slot;               // entry that a fetched beat takes

  assign rd_band = active_band;
  assign rd_en = active && buffer_count + 2'(in_flight) < 2'd3;
  assign fetch = rd_en && rd_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_index <= '0;
      in_flight <= 1'b0;
    end else begin
      in_flight <= fetch;
      if (fetch)
        rd_index <= fetch_last ? 5'd0 : rd_index + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      flight_held <= active_held;
      flight_band <= active_band;
      flight_index <= rd_index;
    end
  end

  // BUFFER AND PORT
  assign accept = coef_valid && coef_ready;
  assign take = buffer_count != '0 && (!coef_valid || coef_ready);
  assign buffer_slot = buffer_count - 2'(take) == 2'd3 ? 2'd2 : buffer_count - 2'(take);

  always_ff @(posedge clk) begin
    if (rst)
      buffer_count <= '0;
    else
      buffer_count <= buffer_count + 2'(in_flight) - 2'(take);
  end

  always_ff @(posedge clk) begin
    if (take) begin
      buffer[0] <= buffer[1];
      buffer[1] <= buffer[2];
    end
    if (in_flight)
      buffer[buffer_slot] <= '{held: flight_held, band: flight_band, index: flight_index, w: rd_data};
  end

  always_ff @(posedge clk) begin
    if (rst)
      coef_valid <= 1'b0;
    else if (take)
      coef_valid <= 1'b1;
    else if (accept)
      coef_valid <= 1'b0;
  end

  // The data register is cleared in reset too, so the port is never unknown.
  always_ff @(posedge clk) begin
    if (rst)
      coef_data <= '0;
    else if (take)
      coef_data <= {buffer[0].held, buffer[0].band, buffer[0].index == 5'd23, buffer[0].index, buffer[0].w};
  end

  always_ff @(posedge clk) begin
    if (rst)
      set_done <= 1'b0;
    else
      set_done <= accept && coef_data[69];
  end

  always_ff @(posedge clk) begin
    if (accept && coef_data[69])
      set_done_band <= coef_data[70];
  end

  a_queue_room: assert property (@(posedge clk) disable iff (rst !== 1'b0) start |-> queue_count != 2'd2 || pop);
  a_buffer_room: assert property (@(posedge clk) disable iff (rst !== 1'b0) in_flight |-> buffer_count != 2'd3 || take);

endmodule
