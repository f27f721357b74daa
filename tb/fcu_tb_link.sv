// Link partner of one port: PHY beats out, ACK and NAK requests in
module fcu_tb_link #(
  parameter int PORT = 0
) (
  input  logic          rxclk,
  input  logic          rst_pin_n,
  output logic          rx_valid,
  output logic          rx_start,
  output logic [1:0]    rx_fec,
  output logic [1023:0] rx_data,
  input  logic          ack_valid,
  output logic          ack_ready,
  input  logic [11:0]   ack_req
);

  import fcu_tb_pkg::*;

  // ready policy: 0 low, 1 high, 2 random
  int ready_mode = 1;
  int ready_percent = 50;
  bit checking = 0;
  int errors = 0;

  logic [11:0] taken[$];
  int last_ack = -1;
  int last_nak = -1;
  int ack_count = 0;
  int nak_count = 0;
  longint cycle = 0;
  longint last_request_cycle = 0;
  int reset_cycles = 0;
  int quiet_after_reset = 8;

  logic held_valid = 0;
  logic [11:0] held_req = '0;

  // Set once a reset has reached the port, cleared by the next whole flit
  bit reset_clean = 0;

  initial begin
    rx_valid = 0;
    rx_start = 0;
    rx_fec = '0;
    rx_data = '0;
    ack_ready = 0;
  end

  task automatic report(input string text);
    errors++;
    $display("ERROR: port %0d at %0t: %s", PORT, $time, text);
  endtask

  // Request monitor
  always @(posedge rxclk) begin
    cycle <= cycle + 1;
    reset_cycles <= rst_pin_n ? 0 : reset_cycles + 1;
    if (checking) begin
      if (reset_cycles >= quiet_after_reset && ack_valid) begin
        report("ack_valid high while the port is in reset");
      end
      if (held_valid && !(ack_valid && ack_req == held_req)) begin
        report($sformatf("request %h withdrawn or changed before it was taken", held_req));
      end
      if (ack_valid && ack_ready) begin
        if (ack_req[11:10] != KIND_ACK && ack_req[11:10] != KIND_NAK) begin
          report($sformatf("request of kind %0d", ack_req[11:10]));
        end
        taken.push_back(ack_req);
        last_request_cycle <= cycle;
        if (ack_req[11:10] == KIND_ACK) begin
          last_ack <= int'(ack_req[9:0]);
          ack_count <= ack_count + 1;
        end else begin
          last_nak <= int'(ack_req[9:0]);
          nak_count <= nak_count + 1;
        end
      end
    end

    // A pending request is lost in a reset, so only a later flit can cause one
    if (reset_clean && ack_valid && ack_ready) begin
      report($sformatf("request %h taken with no flit sent since the reset", ack_req));
    end
    if (!rst_pin_n && reset_cycles >= quiet_after_reset) begin
      reset_clean = 1;
    end
    held_valid <= checking && ack_valid && !ack_ready && rst_pin_n;
    held_req <= ack_req;
    case (ready_mode)
      0: ack_ready <= 1'b0;
      1: ack_ready <= 1'b1;
      default: ack_ready <= ($urandom_range(99) < ready_percent);
    endcase
  end

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(posedge rxclk);
      rx_valid <= 1'b0;
      rx_start <= 1'b0;
      rx_fec <= 2'd0;
    end
  endtask

  task automatic beat(input logic [1023:0] data, input logic start, input logic [1:0] fec);
    @(posedge rxclk);
    rx_valid <= 1'b1;
    rx_start <= start;
    rx_fec <= fec;
    rx_data <= data;
  endtask

  // One flit; gap puts idle cycles between its beats
  task automatic send(input logic [2047:0] flit, input int fault, input bit corrected, input int gap);
    logic [1:0] fec0;
    logic [1:0] fec1;
    // a bad CRC is one TLP bit changed after sealing
    if (fault == FAULT_CRC) begin
      flit[8 * 17 + 2] = !flit[8 * 17 + 2];
    end
    fec0 = corrected ? 2'd1 : 2'd0;
    fec1 = fec0;
    if (fault == FAULT_FEC) begin
      fec1 = 2'(2 + (flit[8*237] ? 1 : 0));
    end
    beat(flit[1023:0], 1'b1, fec0);
    if (fault == FAULT_TRUNCATED) begin
      return;
    end
    if (gap > 0) begin
      idle(gap);
    end
    beat(flit[2047:1024], 1'b0, fec1);
    if (rst_pin_n) begin
      reset_clean = 0;
    end
  endtask

  task automatic stray(input logic [1023:0] data);
    beat(data, 1'b0, 2'd0);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge rxclk);
  endtask

  task automatic end_traffic();
    idle(1);
  endtask

  // Waits until no request has been taken for quiet cycles, counted from the call at the earliest
  task automatic wait_quiet(input int quiet);
    longint start;
    start = cycle;
    do begin
      @(posedge rxclk);
    end while (cycle - (last_request_cycle > start ? last_request_cycle : start) < quiet || ack_valid);
  endtask

  function automatic void forget();
    taken.delete();
    last_ack = -1;
    last_nak = -1;
  endfunction

endmodule
