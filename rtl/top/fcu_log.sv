// Fail log: a two-record buffer per site, a round-robin arbiter and the log memory
//
// Each site's records wait in a buffer of two, whose rec_ready is a register,
// so that no combinational path crosses the die and back within a cycle. The
// arbiter takes at most one buffered record per cycle, starting its search at
// the site after the last one written, and the log keeps the first 256. Once
// the log is full, the head record of every site is taken at once and
// reported as lost. The four 256 x 64 memories side by side hold one record
// per address. A register read is served in the cycle after its request: in
// that cycle the arbiter grants no site, so the records wait in their
// buffers, and no stream of records or clears can hold the read back.
module fcu_log (
  input  logic              clk,
  input  logic              rst,
  input  logic              clear,
  input  logic              scan_en,
  input  logic [3:0]        rec_valid,
  input  logic [3:0][255:0] rec_data,
  output logic [3:0]        rec_ready,
  output logic [3:0]        lost,
  output logic [8:0]        count,
  input  logic              read_request,
  input  logic [10:0]       read_address,
  output logic              read_done,
  output logic [31:0]       read_word
);

  logic [3:0][1:0]   buffer_count;
  logic [3:0]        buffer_head;
  logic [3:0]        buffer_tail;
  logic [3:0][1:0][251:0] buffer_entry;
  logic [3:0]        offered;
  logic [3:0]        push;
  logic [3:0]        pop;

  logic [1:0]   last_site;
  logic         accept_all;
  logic [3:0]   grant;
  logic [1:0]   grant_site;
  logic         take;
  logic [255:0] selected;

  logic         read_pending;
  logic [2:0]   read_select;
  logic         read_in_macro;

  logic         stage_write;
  logic         stage_read;
  logic [3:0]   stage_enable;
  logic [7:0]   stage_address;
  logic [255:0] stage_data;

  logic [3:0]   macro_enable;
  logic         macro_write;
  logic [7:0]   macro_address;
  logic [255:0] macro_data;
  logic [255:0] macro_rdata;

  // record buffers. The free entry at the tail loads every cycle and is kept
  // by the tail step of a push, so that the clock gate waits for registers
  // only and not for rec_valid from the far partitions.
  for (genvar site = 0; site < 4; site++) begin : g_buffer
    assign offered[site] = buffer_count[site] != 2'd0;
    assign push[site] = rec_valid[site] && rec_ready[site];
    assign pop[site] = offered[site] && (accept_all || grant[site]);

    for (genvar slot = 0; slot < 2; slot++) begin : g_entry
      logic entry_clock;

      fcu_clock_gate u_gate (
        .clk         (clk),
        .enable      (buffer_count[site] != 2'd2 && buffer_tail[site] == slot),
        .test_enable (scan_en),
        .gclk        (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        buffer_entry[site][slot] <= rec_data[site][251:0];
      end
    end

    // rec_ready promises room for one record in the next cycle
    always_ff @(posedge clk) begin
      if (rst) begin
        buffer_count[site] <= '0;
        buffer_head[site] <= 1'b0;
        buffer_tail[site] <= 1'b0;
        rec_ready[site] <= 1'b0;
      end else begin
        buffer_count[site] <= buffer_count[site] + 2'(push[site]) - 2'(pop[site]);
        buffer_head[site] <= buffer_head[site] ^ pop[site];
        buffer_tail[site] <= buffer_tail[site] ^ push[site];
        rec_ready[site] <= buffer_count[site] + 2'(push[site]) - 2'(pop[site]) != 2'd2;
      end
    end
  end

  // full log, unless a clear empties it this cycle
  assign accept_all = count[8] && !clear;

  // round robin from the site after the last one served, and no grant while
  // a register read waits
  always_comb begin
    grant = '0;
    grant_site = '0;
    for (int step = 1; step <= 4; step++) begin
      if (!read_pending && grant == 4'b0 && offered[2'(last_site + step)]) begin
        grant[2'(last_site + step)] = 1'b1;
        grant_site = 2'(last_site + step);
      end
    end
  end

  assign take = grant != 4'b0 && !accept_all;

  // head record of the granted site, with the site field set here
  always_comb begin
    selected = '0;
    for (int site = 0; site < 4; site++) begin
      if (grant[site]) begin
        selected[251:0] = selected[251:0] | buffer_entry[site][buffer_head[site]];
      end
    end
    selected[253:252] = grant_site;
  end

  // count, arbitration state and lost records
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      last_site <= 2'd3;
      lost <= '0;
    end else begin
      lost <= offered & {4{accept_all}};
      if (clear) begin
        count <= {8'b0, take};
      end else if (take) begin
        count <= count + 9'd1;
      end
      if (take) begin
        last_site <= grant_site;
      end
    end
  end

  // register reads
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      read_select <= '0;
    end else if (read_request) begin
      read_pending <= 1'b1;
      read_select <= read_address[2:0];
    end else if (!take) begin
      read_pending <= 1'b0;
    end
  end

  // memory access stage: a write, or else a waiting read, which the arbiter
  // keeps free of writes
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_write <= 1'b0;
      stage_read <= 1'b0;
      stage_enable <= '0;
      stage_address <= '0;
    end else if (take) begin
      stage_write <= 1'b1;
      stage_read <= 1'b0;
      stage_enable <= '1;
      stage_address <= clear ? 8'd0 : count[7:0];
    end else begin
      stage_write <= 1'b0;
      stage_read <= read_pending;
      stage_enable <= {4{read_pending}} & (4'b0001 << read_select[2:1]);
      stage_address <= read_address[10:3];
    end
  end

  always_ff @(posedge clk) begin
    stage_data <= selected;
  end

  // The memory inputs are launched on the falling edge, which gives them
  // half a period of hold against the macros' 50 ps.
  always_ff @(negedge clk) begin
    macro_enable <= stage_enable;
    macro_write <= stage_write;
    macro_address <= stage_address;
    macro_data <= stage_data;
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    fcu_log_ram u_ram (
      .clk   (clk),
      .enable (macro_enable[bank]),
      .write (macro_write),
      .addr  (macro_address),
      .wdata (macro_data[64*bank +: 64]),
      .rdata (macro_rdata[64*bank +: 64])
    );
  end

  // read data, one cycle after the memory edge
  always_ff @(posedge clk) begin
    if (rst) begin
      read_in_macro <= 1'b0;
      read_done <= 1'b0;
      read_word <= '0;
    end else begin
      read_in_macro <= stage_read;
      read_done <= read_in_macro;
      if (read_in_macro) begin
        read_word <= macro_rdata[32*read_select +: 32];
      end
    end
  end

endmodule
