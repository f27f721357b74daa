// Fail records and events, from cclk to the hclk record FIFO
//
// Every compared flit of an enabled site leaves through falling-edge cclk
// registers that hold it for two cclk cycles. That window contains exactly
// one hclk edge whatever the phase, so each flit is seen once on hclk without
// a synchronizer. There it is counted, and a failing flit is pushed into a
// four-entry FIFO or, when the FIFO has no room, dropped and reported lost.
module fcu_record_builder (
  input  logic          cclk,
  input  logic          hclk,
  input  logic          rst,
  input  logic          rst_hclk,
  input  logic          scan_en,

  input  logic [235:0]  fail_map,
  input  logic          map_failed,
  input  logic          map_done,
  input  logic          map_done_next,
  input  logic [9:0]    map_seq,
  input  logic [5:0]    map_row,

  input  logic          enable,

  output logic          rec_valid,
  input  logic          rec_ready,
  output logic [255:0]  rec_data,

  output logic          evt_flit,
  output logic          evt_fail,
  output logic          evt_lost
);

  logic         map_done_late;
  logic         transfer_counted;
  logic         transfer_failing;
  logic [255:0] transfer_data;
  logic         cclk_inverted;
  logic         transfer_enable;
  logic         transfer_clock;

  // Second cycle of the transfer window
  always_ff @(posedge cclk) begin
    if (rst) begin
      map_done_late <= 1'b0;
    end else begin
      map_done_late <= map_done;
    end
  end

  // Falling-edge transfer registers. They clear through their inputs, which
  // reset clears, to keep the reset net off a half-cycle path. The enable is
  // taken once per flit from its hclk register, half a cycle after an edge.
  always_ff @(negedge cclk) begin
    if (map_done) begin
      transfer_counted <= enable;
      transfer_failing <= map_failed && enable;
    end else if (!map_done_late) begin
      transfer_counted <= 1'b0;
      transfer_failing <= 1'b0;
    end
  end

  // Transfer gate enable on the transfer registers' own edge. It takes
  // map_done's next state half a cycle before map_done rises, so the gate's
  // enable has a whole cycle and the half-cycle path ends at this register.
  // It is not reset: in reset map_done_next is low from the first edge, and
  // a load of transfer_data alone is never counted or pushed.
  always_ff @(negedge cclk) begin
    transfer_enable <= map_done_next;
  end

  assign cclk_inverted = !cclk;

  fcu_clock_gate u_transfer_gate (
    .clk         (cclk_inverted),
    .enable      (transfer_enable),
    .test_enable (scan_en),
    .gclk        (transfer_clock)
  );

  always_ff @(posedge transfer_clock) begin
    transfer_data <= {2'b00, 2'b00, map_row, map_seq, fail_map};
  end

  // Events and FIFO on hclk. Both next states of the FIFO are prepared from
  // hclk registers, so that the transfer registers only pick one of them.
  logic                pop;
  logic                room;
  logic                push;
  logic [1:0]          write_pointer;
  logic [1:0]          read_pointer;
  logic [2:0]          count;
  logic [2:0]          count_kept;
  logic [2:0]          count_pushed;
  logic [3:0][255:0]   entry;

  assign pop = rec_valid && rec_ready;

  // The entry taken in the same cycle makes room
  assign room = count != 3'd4 || pop;
  assign push = transfer_failing && room;

  assign count_kept = count - 3'(pop);
  assign count_pushed = count_kept + 1'b1;

  always_ff @(posedge hclk) begin
    if (rst_hclk) begin
      evt_flit <= 1'b0;
      evt_fail <= 1'b0;
      evt_lost <= 1'b0;
    end else begin
      evt_flit <= transfer_counted;
      evt_fail <= transfer_failing;
      evt_lost <= transfer_failing && !room;
    end
  end

  always_ff @(posedge hclk) begin
    if (rst_hclk) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      rec_valid <= 1'b0;
    end else begin
      read_pointer <= read_pointer + 2'(pop);
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
        count <= count_pushed;
        rec_valid <= 1'b1;
      end else begin
        count <= count_kept;
        rec_valid <= count_kept != '0;
      end
    end
  end

  // The free entry at the write pointer loads every cycle and is kept by the
  // pointer step of a push. Its clock gate then waits for hclk registers and
  // rec_ready only, not for the half-cycle path from the transfer registers.
  for (genvar slot = 0; slot < 4; slot++) begin : g_entry
    logic         entry_clock;
    logic [255:0] entry_data;

    fcu_clock_gate u_gate (
      .clk         (hclk),
      .enable      (room && write_pointer == slot),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= transfer_data;
    end

    assign entry[slot] = entry_data;
  end

  assign rec_data = entry[read_pointer];

endmodule
