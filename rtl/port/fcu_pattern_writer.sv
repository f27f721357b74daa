// Pattern load from hclk into the cclk pattern memory
//
// A pattern part is registered on hclk and picked up by cclk one cycle later,
// at the cclk edge in the middle of its hclk cycle. The write goes into the
// memory at the next edge, or one edge later when the compare reads then,
// which it never does twice in a row. An hclk toggle sampled on cclk tells
// which cclk cycle starts at an hclk edge. The toggle is timed data, not a
// clock. Only the hclk side is reset. A part that it has taken is always
// written, and the cclk registers empty themselves behind it. The write data
// leaves from a falling-edge register, one copy for each row of macros.
module fcu_pattern_writer (
  input  logic         cclk,
  input  logic         hclk,
  input  logic         rst_fall,
  input  logic         rst_hclk,
  input  logic         scan_en,

  input  logic         pat_valid,
  input  logic [8:0]   pat_addr,
  input  logic [255:0] pat_data,

  input  logic         read_start,
  output logic         write_request,
  output logic [2:0]   write_part,
  output logic [5:0]   write_row,
  output logic [1:0][255:0] write_data
);

  logic         part_valid;
  logic [8:0]   part_addr;
  logic [255:0] part_data;
  logic         part_clock;
  logic         accept;
  logic         phase;
  logic         phase_seen;
  logic         phase_seen_late;
  logic         starts_hclk;
  logic         capture;
  logic         pending;
  logic [8:0]   pending_addr;
  logic         load_data;
  logic         cclk_inverted;

  // Input registers on hclk
  fcu_clock_gate u_part_gate (
    .clk         (hclk),
    .enable      (pat_valid),
    .test_enable (scan_en),
    .gclk        (part_clock)
  );

  always_ff @(posedge part_clock) begin
    part_addr <= pat_addr;
    part_data <= pat_data;
  end

  // hclk phase. The toggle stands still in reset, so parts are taken from
  // the second hclk cycle after the reset, when cclk has seen it move.
  always_ff @(posedge hclk) begin
    if (rst_hclk) begin
      phase <= 1'b0;
      accept <= 1'b0;
    end else begin
      phase <= !phase;
      accept <= 1'b1;
    end
  end

  // A part offered while either side is in reset is ignored
  always_ff @(posedge hclk) begin
    part_valid <= pat_valid && accept && !rst_hclk && !rst_fall;
  end

  always_ff @(posedge cclk) begin
    phase_seen <= phase;
    phase_seen_late <= phase_seen;
  end

  // phase_seen changes only at the cclk edge after an hclk edge, so the
  // cycle in which it differs from phase_seen_late ends at the next one.
  always_ff @(posedge cclk) begin
    starts_hclk <= phase_seen != phase_seen_late;
  end

  // Write scheduling
  assign capture = starts_hclk && part_valid;

  always_ff @(posedge cclk) begin
    pending <= capture && read_start;
  end

  // Copies' gate enable, taken at the falling edge half a cycle after the
  // capture. The gate opens at the next falling edge, so its enable has a
  // whole cycle and the half-cycle path ends at this register.
  always_ff @(negedge cclk) begin
    load_data <= capture;
  end

  always_ff @(posedge cclk) begin
    if (capture) begin
      pending_addr <= part_addr;
    end
  end

  assign write_request = (capture && !read_start) || pending;
  assign write_part = pending ? pending_addr[8:6] : part_addr[8:6];
  assign write_row = pending ? pending_addr[5:0] : part_addr[5:0];

  // Falling-edge write data, so that the 50 ps data hold of the macros is met
  // by half a cycle instead of buffers on 2,048 pins. The macros stand in two
  // rows of two facing pairs, and each row gets its own copy, placed in the
  // gap between its pairs, level with the data pins. One register for all
  // eight macros also had to reach the other row within the half cycle. The
  // copies are equal, so synthesis is told to keep them.
  assign cclk_inverted = !cclk;

  for (genvar row = 0; row < 2; row++) begin : g_row
    logic data_clock;
    (* keep *) logic [255:0] data_copy;

    fcu_clock_gate u_data_gate (
      .clk         (cclk_inverted),
      .enable      (load_data),
      .test_enable (scan_en),
      .gclk        (data_clock)
    );

    always_ff @(posedge data_clock) begin
      data_copy <= part_data;
    end

    assign write_data[row] = data_copy;
  end

`ifndef SYNTHESIS
  // The copies take part_data at the cclk falling edge in the second cclk
  // cycle after its hclk edge, one and a half cclk cycles after it was
  // launched, never at the falling edge in the first: their clock gate opens
  // with load_data, which follows the capture by half a cclk cycle. The
  // constraints time the path with that multicycle. part_data changes only
  // at hclk edges, which are cclk rising edges, so each copy's clock edge
  // must find the value that stood at the cclk falling edge before it. The
  // check starts with the first reset, before which nothing is defined.
  // rst_fall comes through three registers without a reset of their own (the
  // synchronizer's last two stages and the falling-edge copy), so at its
  // first falling edges after power-up it shows whatever they held. The check
  // is armed at the fourth falling edge in a row with rst_fall high, when
  // those values have passed.
  logic [255:0] part_data_at_fall;
  logic         check_armed = 1'b0;
  logic [1:0]   reset_falls = 2'd0;

  always @(negedge cclk) begin
    part_data_at_fall <= part_data;
    if (rst_fall === 1'b1) begin
      if (reset_falls != 2'd3) begin
        reset_falls <= reset_falls + 2'd1;
      end
      if (reset_falls == 2'd3) begin
        check_armed <= 1'b1;
      end
    end else if (!check_armed) begin
      reset_falls <= 2'd0;
    end
  end

  for (genvar row = 0; row < 2; row++) begin : g_check
    property data_copy_multicycle;
      @(posedge g_row[row].data_clock) disable iff (!check_armed || rst_fall !== 1'b0 || scan_en !== 1'b0)
        part_data === part_data_at_fall;
    endproperty

    assert property (data_copy_multicycle)
      else $error("pattern writer: write data copy %0d taken half a cycle after part_data changed", row);
  end
`endif

endmodule
