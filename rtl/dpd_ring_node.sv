// Register ring node: frame receiver, pass-through buffer, registers and responses.
module dpd_ring_node #(
  parameter int LANES = 4
) (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        core_rst,          // core reset, synchronized to ring_clk

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  // CONTROL CHANNEL
  output logic        ctl_start,
  output logic        ctl_run,
  output logic        ctl_init,
  output logic [15:0] ctl_lambda,
  output logic [17:0] ctl_inv_lambda,
  output logic [2:0]  ctl_set,
  output logic [15:0] ctl_throttle,
  output logic [15:0] ctl_floor,
  input  logic        ctl_busy,
  input  logic        ctl_done,

  // THRESHOLD CHANNEL
  output logic        thr_start,
  output logic        thr_band,
  output logic [5:0]  thr_addr,
  output logic [27:0] thr_data,
  input  logic        thr_busy,
  input  logic        thr_done,
  input  logic        thr_abort,

  // STATUS CHANNEL
  input  logic        stat_valid,
  output logic        stat_ack,
  input  logic        stat_running,
  input  logic [1:0]  stat_silent,
  input  logic [1:0]  stat_ceiling,
  input  logic        stat_init_busy,
  input  logic        stat_pending,
  input  logic [31:0] stat_updates,
  input  logic [31:0] stat_applied
);

  localparam logic [7:0]  ADDR_ID       = 8'h00;
  localparam logic [7:0]  ADDR_CTRL     = 8'h01;
  localparam logic [7:0]  ADDR_LAMBDA   = 8'h02;
  localparam logic [7:0]  ADDR_SET      = 8'h03;
  localparam logic [7:0]  ADDR_THROTTLE = 8'h04;
  localparam logic [7:0]  ADDR_FLOOR    = 8'h05;
  localparam logic [7:0]  ADDR_STATUS   = 8'h06;
  localparam logic [7:0]  ADDR_UPDATES  = 8'h07;
  localparam logic [7:0]  ADDR_APPLIED  = 8'h08;

  localparam logic [15:0] LAMBDA_MIN   = 16'd32113;
  localparam logic [15:0] LAMBDA_MAX   = 16'd32768;
  localparam logic [15:0] LAMBDA_RESET = 16'd32735;

  typedef enum logic [1:0] {
    EXEC_IDLE,
    EXEC_REPLY,
    EXEC_THR_SEND,
    EXEC_THR_WAIT
  } exec_state_t;

  // Receiver
  logic [7:0]  in_data_early;
  logic        in_valid_early;
  logic [7:0]  in_data_late;
  logic        in_valid_late;
  logic [7:0]  in_data;
  logic        in_valid;
  logic        rx_armed;
  logic        rx_byte;
  logic [2:0]  rx_index;
  logic [7:0]  rx_hop;
  logic        rx_request;
  logic        rx_take;
  logic        rx_write;
  logic [7:0]  rx_addr;
  logic [27:0] rx_data;
  logic        req_valid;

  // Pass-through buffer
  logic [7:0]  pass_buffer [16];
  logic [3:0]  pass_write;
  logic [3:0]  pass_read;
  logic [4:0]  pass_count;
  logic        push_head;
  logic        push_byte;
  logic [1:0]  push_count;
  logic [7:0]  head_hop;
  logic        pass_ready;
  logic        pop;

  // Transmitter
  logic [2:0]  tx_index;
  logic        tx_own;
  logic        tx_start_own;
  logic        send_own;
  logic        tx_step;
  logic [7:0]  own_byte;

  // Requests and responses
  exec_state_t exec_state;
  logic        exec_take;
  logic        reg_write;
  logic        lambda_write;
  logic [15:0] lambda_clipped;
  logic        resp_pending;
  logic        resp_write;
  logic        resp_refused;
  logic [7:0]  resp_addr;
  logic [31:0] resp_data;
  logic [31:0] read_value;
  logic        read_ok;
  logic        write_ok;

  // Registers and control values
  logic        run;
  logic        init_pending;
  logic [15:0] lambda;
  logic [2:0]  threshold_set;
  logic [15:0] throttle;
  logic [15:0] power_floor;
  logic        ctl_dirty;
  logic        div_go;
  logic        div_busy;
  logic [17:0] inv_lambda;

  // Status
  logic        stat_fresh;
  logic [1:0]  ctl_settle;
  logic        values_pending;
  logic [7:0]  status_bits;

  // RECEIVER
  // The input registers have no reset. Three of them cover the two stages of
  // the reset synchronizer and the cycle that arms the receiver, so a frame
  // that starts in the first cycle after ring_rst_n rises is still taken.
  always_ff @(posedge ring_clk) begin
    in_valid_early <= ring_in_valid;
    in_data_early <= ring_in_data;
    in_valid_late <= in_valid_early;
    in_data_late <= in_data_early;
    in_valid <= in_valid_late;
    in_data <= in_data_late;
  end

  // The byte counter starts at zero after a ring reset, and input is taken
  // only after one idle cycle. A back-to-back frame still running when the
  // reset ends is dropped instead of being read from its middle.
  assign rx_byte = in_valid & rx_armed;
  assign rx_request = in_data == 8'd0 || in_data == 8'd1;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      rx_armed <= 1'b0;
      rx_index <= '0;
      rx_take <= 1'b0;
      req_valid <= 1'b0;
    end else begin
      req_valid <= 1'b0;
      if (~in_valid)
        rx_armed <= 1'b1;
      if (rx_byte) begin
        rx_index <= rx_index == 3'd6 ? 3'd0 : rx_index + 3'd1;
        if (rx_index == 3'd1)
          rx_take <= rx_request && rx_hop == 8'd0;
        if (rx_index == 3'd6)
          req_valid <= rx_take;
      end
    end
  end

  // Frame fields
  always_ff @(posedge ring_clk) begin
    if (rx_byte) begin
      case (rx_index)
        3'd0: rx_hop <= in_data;
        3'd1: rx_write <= in_data[0];
        3'd2: rx_addr <= in_data;
        3'd3: rx_data[7:0] <= in_data;
        3'd4: rx_data[15:8] <= in_data;
        3'd5: rx_data[23:16] <= in_data;
        default: rx_data[27:24] <= in_data[3:0];
      endcase
    end
  end

  // PASS-THROUGH BUFFER
  // HOP is rewritten only once KIND is known, so the first two bytes of a
  // passed frame enter together.
  assign head_hop = rx_request ? rx_hop - 8'd1 : rx_hop;
  assign push_head = rx_byte && rx_index == 3'd1 && !(rx_request && rx_hop == 8'd0);
  assign push_byte = rx_byte && rx_index >= 3'd2 && !rx_take;
  assign push_count = push_head ? 2'd2 : {1'b0, push_byte};
  assign pass_ready = pass_count != '0;

  always_ff @(posedge ring_clk) begin
    if (push_head) begin
      pass_buffer[pass_write] <= head_hop;
      pass_buffer[pass_write + 4'd1] <= in_data;
    end else if (push_byte) begin
      pass_buffer[pass_write] <= in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      pass_write <= '0;
      pass_read <= '0;
      pass_count <= '0;
    end else begin
      pass_write <= pass_write + 4'(push_count);
      if (pop)
        pass_read <= pass_read + 4'd1;
      pass_count <= pass_count + 5'(push_count) - 5'(pop);
    end
  end

  // The own response waits for an empty buffer and goes out in seven cycles,
  // so at most about nine bytes are ever held.
  buffer_room: assert property (@(posedge ring_clk) disable iff (ring_rst !== 1'b0)
    6'(pass_count) + 6'(push_count) <= 6'd16);

  // TRANSMITTER
  // A passed frame always runs to its end before the own response starts.
  assign tx_start_own = tx_index == 3'd0 && !pass_ready && resp_pending;
  assign send_own = tx_start_own || (tx_index != 3'd0 && tx_own);
  assign pop = pass_ready && (tx_index == 3'd0 || !tx_own);
  assign tx_step = send_own || pop;

  always_comb begin
    case (tx_index)
      3'd0: own_byte = 8'd0;
      3'd1: own_byte = {7'd1, resp_refused};
      3'd2: own_byte = resp_addr;
      3'd3: own_byte = resp_data[7:0];
      3'd4: own_byte = resp_data[15:8];
      3'd5: own_byte = resp_data[23:16];
      default: own_byte = resp_data[31:24];
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
      tx_index <= '0;
      tx_own <= 1'b0;
    end else begin
      ring_out_valid <= tx_step;
      if (tx_step) begin
        ring_out_data <= send_own ? own_byte : pass_buffer[pass_read];
        tx_index <= tx_index == 3'd6 ? 3'd0 : tx_index + 3'd1;
        if (tx_index == 3'd0)
          tx_own <= tx_start_own;
      end
    end
  end

  // REQUESTS
  // A request that arrives while the previous one is still being answered is
  // dropped, because the host keeps only one request on the ring.
  assign exec_take = req_valid && exec_state == EXEC_IDLE && !resp_pending;
  assign reg_write = exec_take && rx_write && rx_addr >= ADDR_CTRL && rx_addr <= ADDR_FLOOR;
  assign lambda_write = reg_write && rx_addr == ADDR_LAMBDA;

  always_comb begin
    if (rx_data[15:0] < LAMBDA_MIN)
      lambda_clipped = LAMBDA_MIN;
    else if (rx_data[15:0] > LAMBDA_MAX)
      lambda_clipped = LAMBDA_MAX;
    else
      lambda_clipped = rx_data[15:0];
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      exec_state <= EXEC_IDLE;
      resp_pending <= 1'b0;
    end else begin
      if (send_own && tx_index == 3'd6)
        resp_pending <= 1'b0;
      case (exec_state)
        EXEC_IDLE: begin
          if (exec_take)
            exec_state <= rx_write && rx_addr[7] ? EXEC_THR_SEND : EXEC_REPLY;
        end
        EXEC_REPLY: begin
          resp_pending <= 1'b1;
          exec_state <= EXEC_IDLE;
        end
        EXEC_THR_SEND: begin
          if (core_rst) begin
            resp_pending <= 1'b1;
            exec_state <= EXEC_IDLE;
          end else if (!thr_busy) begin
            exec_state <= EXEC_THR_WAIT;
          end
        end
        default: begin
          if (thr_done || thr_abort) begin
            resp_pending <= 1'b1;
            exec_state <= EXEC_IDLE;
          end
        end
      endcase
    end
  end

  // Response fields
  always_ff @(posedge ring_clk) begin
    if (exec_take) begin
      resp_write <= rx_write;
      resp_addr <= rx_addr;
    end
    case (exec_state)
      EXEC_REPLY: begin
        resp_refused <= resp_write ? !write_ok : !read_ok;
        resp_data <= (resp_write ? write_ok : read_ok) ? read_value : '0;
      end
      EXEC_THR_SEND: begin
        if (core_rst) begin
          resp_refused <= 1'b1;
          resp_data <= '0;
        end
      end
      EXEC_THR_WAIT: begin
        if (thr_done || thr_abort) begin
          resp_refused <= !thr_done;
          resp_data <= thr_done ? {4'd0, thr_data} : '0;
        end
      end
      default: ;
    endcase
  end

  // Threshold word
  always_ff @(posedge ring_clk) begin
    if (exec_take && rx_write && rx_addr[7]) begin
      thr_band <= rx_addr[6];
      thr_addr <= rx_addr[5:0];
      thr_data <= rx_data[27:0];
    end
  end

  assign thr_start = exec_state == EXEC_THR_SEND && !core_rst && !thr_busy;

  // REGISTERS
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      run <= 1'b0;
      init_pending <= 1'b0;
      lambda <= LAMBDA_RESET;
      threshold_set <= '0;
      throttle <= '0;
      power_floor <= 16'd1;
    end else begin
      if (ctl_start)
        init_pending <= 1'b0;
      if (reg_write) begin
        case (rx_addr)
          ADDR_CTRL: begin
            run <= rx_data[0];
            if (rx_data[1])
              init_pending <= 1'b1;
          end
          ADDR_LAMBDA: lambda <= lambda_clipped;
          ADDR_SET: threshold_set <= rx_data[2:0];
          ADDR_THROTTLE: throttle <= rx_data[15:0];
          default: power_floor <= rx_data[15:0];
        endcase
      end
    end
  end

  // Read decode
  always_comb begin
    read_ok = 1'b1;
    write_ok = 1'b0;
    read_value = '0;
    case (resp_addr)
      ADDR_ID: read_value = {24'h445041, 8'(LANES)};
      ADDR_CTRL: begin
        read_value = {31'd0, run};
        write_ok = 1'b1;
      end
      ADDR_LAMBDA: begin
        read_value = {16'd0, lambda};
        write_ok = 1'b1;
      end
      ADDR_SET: begin
        read_value = {29'd0, threshold_set};
        write_ok = 1'b1;
      end
      ADDR_THROTTLE: begin
        read_value = {16'd0, throttle};
        write_ok = 1'b1;
      end
      ADDR_FLOOR: begin
        read_value = {16'd0, power_floor};
        write_ok = 1'b1;
      end
      ADDR_STATUS: read_value = {24'd0, status_bits};
      ADDR_UPDATES: read_value = stat_fresh ? stat_updates : '0;
      ADDR_APPLIED: read_value = stat_fresh ? stat_applied : '0;
      default: read_ok = 1'b0;
    endcase
  end

  // CONTROL VALUES
  // Sent after every register write, after the ring reset (with the
  // defaults) and once a core reset ends. A LAMBDA write first waits for its
  // inverse.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ctl_dirty <= 1'b1;
      div_go <= 1'b1;
    end else begin
      if (core_rst || reg_write)
        ctl_dirty <= 1'b1;
      else if (ctl_start)
        ctl_dirty <= 1'b0;
      div_go <= lambda_write;
    end
  end

  dpd_ring_divider u_divider (
    .ring_clk   (ring_clk),
    .ring_rst   (ring_rst),
    .start      (div_go),
    .lambda     (lambda),
    .busy       (div_busy),
    .inv_lambda (inv_lambda)
  );

  assign ctl_start = ctl_dirty && !ctl_busy && !div_go && !div_busy;
  assign ctl_run = run;
  assign ctl_init = init_pending;
  assign ctl_lambda = lambda;
  assign ctl_inv_lambda = inv_lambda;
  assign ctl_set = threshold_set;
  assign ctl_throttle = throttle;
  assign ctl_floor = power_floor;

  // STATUS
  // A snapshot is shown only once it was taken after the last core reset.
  // Pending stays set until two snapshots have arrived after the core
  // acknowledged the values, because the first may have started earlier.
  assign stat_ack = stat_valid;

  always_ff @(posedge ring_clk) begin
    if (ring_rst || core_rst) begin
      stat_fresh <= 1'b0;
      ctl_settle <= '0;
    end else begin
      if (stat_valid)
        stat_fresh <= 1'b1;
      if (ctl_done)
        ctl_settle <= 2'd2;
      else if (stat_valid && ctl_settle != '0)
        ctl_settle <= ctl_settle - 2'd1;
    end
  end

  assign values_pending = (stat_fresh && stat_pending) || ctl_dirty || ctl_busy
                          || div_go || div_busy || ctl_settle != '0;
  assign status_bits = {values_pending,
                        stat_fresh && stat_init_busy,
                        stat_fresh ? stat_ceiling : 2'b00,
                        stat_fresh ? stat_silent : 2'b00,
                        stat_fresh && stat_running,
                        core_rst};

endmodule
