// RING MONITOR
logic [7:0] rx_bytes [7];
int rx_count = 0;
frame_t rx_queue [$];
int ring_reset_age = 0;
longint ring_cycle = 0;
event ring_sampled;

// Every ring task of the bench waits on ring_sampled rather than on the
// clock edge, so it runs after the monitor at each edge whatever order the
// simulator wakes processes in.
always @(posedge ring_clk) begin
  ring_cycle++;
  if (!ring_rst_n) begin
    ring_reset_age++;
    rx_count = 0;
    rx_queue.delete();
  end else begin
    ring_reset_age = 0;
  end

  if (checks_on) begin
    if ($isunknown({ring_out_valid, ring_out_data}))
      fail($sformatf("unknown value on the ring output (valid %b, data %h)", ring_out_valid, ring_out_data));
    if (ring_reset_age >= RESET_SETTLE && ring_out_valid)
      fail("ring_out_valid high during the ring reset");
  end

  if (ring_rst_n && ring_out_valid) begin
    rx_bytes[rx_count] = ring_out_data;
    rx_count++;
    if (rx_count == 7) begin
      rx_queue.push_back({rx_bytes[0], rx_bytes[1], rx_bytes[2],
                          rx_bytes[6], rx_bytes[5], rx_bytes[4], rx_bytes[3]});
      rx_count = 0;
    end
  end
  -> ring_sampled;
end

// HOST
int ring_gap_max = 0;
int unsigned ring_random = 32'h2545_f491;
event ring_last_byte;

function automatic logic [7:0] ring_junk();
  ring_random = next_random(ring_random);
  return ring_random[15:8];
endfunction

function automatic string frame_text(input frame_t frame);
  return $sformatf("HOP %0d KIND %0d ADDR %02h DATA %08h", frame.hop, frame.kind, frame.addr, frame.data);
endfunction

// A frame goes out one byte a ring cycle, with idle cycles drawn up to
// ring_gap_max between bytes. With now set, the first byte is driven in the
// current cycle. The task returns at the edge that samples the last byte.
task automatic ring_send(input frame_t frame, input bit now = 1'b0);
  logic [7:0] bytes [7];
  int gap;
  bytes = '{frame.hop, frame.kind, frame.addr,
            frame.data[7:0], frame.data[15:8], frame.data[23:16], frame.data[31:24]};
  for (int i = 0; i < 7; i++) begin
    gap = 0;
    if (ring_gap_max > 0 && i > 0) begin
      ring_random = next_random(ring_random);
      gap = ring_random % (ring_gap_max + 1);
    end
    repeat (gap) begin
      @(ring_sampled);
      ring_in_valid <= 1'b0;
      ring_in_data <= ring_junk();
    end
    if (!(now && i == 0))
      @(ring_sampled);
    ring_in_valid <= 1'b1;
    ring_in_data <= bytes[i];
    if (i == 6)
      -> ring_last_byte;
  end
  @(ring_sampled);
  ring_in_valid <= 1'b0;
  ring_in_data <= ring_junk();
endtask

task automatic ring_wait(output frame_t frame, input string what, input int timeout = RING_TIMEOUT);
  int waited;
  waited = 0;
  while (rx_queue.size() == 0) begin
    @(ring_sampled);
    waited++;
    if (waited > timeout)
      fail($sformatf("no ring frame within %0d ring cycles after %s", timeout, what));
  end
  frame = rx_queue.pop_front();
endtask

// No frame may leave within the given number of ring cycles.
task automatic ring_expect_silence(input int cycles, input string what);
  repeat (cycles) begin
    @(ring_sampled);
    if (rx_queue.size() != 0 || rx_count != 0)
      fail($sformatf("unexpected ring output after %s", what));
  end
endtask

task automatic ring_access(input logic [7:0] kind, input logic [7:0] addr, input logic [31:0] data,
                           output frame_t response);
  frame_t request;
  string what;
  request = '{hop: 8'd0, kind: kind, addr: addr, data: data};
  what = frame_text(request);
  if (rx_queue.size() != 0)
    fail($sformatf("stray ring frame before %s: %s", what, frame_text(rx_queue[0])));
  ring_send(request);
  ring_wait(response, what);
  if (response.hop != 8'd0 || response.addr != addr || !(response.kind inside {KIND_DONE, KIND_REFUSED}))
    fail($sformatf("malformed response %s to %s", frame_text(response), what));
  if (response.kind == KIND_REFUSED && response.data != 32'd0)
    fail($sformatf("refused response with data: %s", frame_text(response)));
endtask

// REGISTER MODEL
logic [31:0] shadow [256];

function automatic bit register_writable(input logic [7:0] addr);
  return addr[7] || (addr >= ADDR_CTRL && addr <= ADDR_FLOOR);
endfunction

function automatic bit register_readable(input logic [7:0] addr);
  return addr <= ADDR_APPLIED;
endfunction

// Value that a write leaves in the register, and that its response carries.
function automatic logic [31:0] register_value(input logic [7:0] addr, input logic [31:0] data);
  logic [15:0] field;
  field = data[15:0];
  if (addr[7])
    return {4'd0, data[27:0]};
  case (addr)
    ADDR_CTRL:     return {31'd0, data[0]};
    ADDR_LAMBDA:   return field < LAMBDA_MIN ? LAMBDA_MIN : field > LAMBDA_MAX ? LAMBDA_MAX : {16'd0, field};
    ADDR_SET:      return {29'd0, data[2:0]};
    ADDR_THROTTLE: return {16'd0, field};
    ADDR_FLOOR:    return {16'd0, field};
    default:       return 32'd0;
  endcase
endfunction

function automatic void shadow_defaults();
  shadow[ADDR_CTRL] = 32'd0;
  shadow[ADDR_LAMBDA] = LAMBDA_DEFAULT;
  shadow[ADDR_SET] = 32'd0;
  shadow[ADDR_THROTTLE] = 32'd0;
  shadow[ADDR_FLOOR] = FLOOR_DEFAULT;
endfunction

task automatic ring_write(input logic [7:0] addr, input logic [31:0] data);
  frame_t response;
  logic [31:0] value;
  value = register_value(addr, data);
  ring_access(KIND_WRITE, addr, data, response);
  if (response.kind != KIND_DONE || response.data != value)
    fail($sformatf("write of %08h to %02h answered %s, expected KIND 2 DATA %08h",
                   data, addr, frame_text(response), value));
  if (!addr[7] && addr >= ADDR_CTRL && addr <= ADDR_FLOOR)
    shadow[addr] = value;
endtask

task automatic ring_read(input logic [7:0] addr, output logic [31:0] data);
  frame_t response;
  ring_access(KIND_READ, addr, 32'd0, response);
  if (response.kind != KIND_DONE)
    fail($sformatf("read of %02h refused", addr));
  data = response.data;
endtask

task automatic ring_refused(input logic [7:0] kind, input logic [7:0] addr, input logic [31:0] data);
  frame_t response;
  ring_access(kind, addr, data, response);
  if (response.kind != KIND_REFUSED)
    fail($sformatf("%s of %02h answered %s, expected KIND 3", kind == KIND_READ ? "read" : "write",
                   addr, frame_text(response)));
endtask

task automatic check_register(input logic [7:0] addr);
  logic [31:0] data;
  ring_read(addr, data);
  if (data != shadow[addr])
    fail($sformatf("register %02h reads %08h, expected %08h", addr, data, shadow[addr]));
endtask

task automatic check_control_registers();
  for (logic [7:0] addr = ADDR_CTRL; addr <= ADDR_FLOOR; addr++)
    check_register(addr);
endtask

task automatic read_status(output logic [31:0] status);
  ring_read(ADDR_STATUS, status);
  if (status[31:8] != 24'd0)
    fail($sformatf("STATUS %08h has unused bits set", status));
endtask

task automatic wait_core_out_of_reset(input string what);
  logic [31:0] status;
  for (int i = 0; i < 20; i++) begin
    read_status(status);
    if (!status[STATUS_CORE_RESET])
      return;
  end
  fail($sformatf("STATUS %08h still shows the core in reset after %s", status, what));
endtask

// Polls STATUS until the core is out of reset and holds no pending control values.
task automatic wait_core_settled(input string what);
  logic [31:0] status;
  for (int i = 0; i < 20; i++) begin
    read_status(status);
    if (!status[STATUS_CORE_RESET] && !status[STATUS_PENDING])
      return;
  end
  fail($sformatf("STATUS %08h still shows reset or pending values after %s", status, what));
endtask
