// Byte compare of the TLP area against the pattern row
//
// Each beat is compared straight from the window macro outputs with the
// pattern row, which the macros hold from the flit's first beat to its last.
// Byte i fails when it differs and mask bit i/2 is clear. The fail map is
// filled one beat segment at a time and is complete in the cycle after the
// last beat, when map_done is high. map_done_next is map_done's next state,
// for registers that must act half a cycle ahead of it.
module fcu_compare #(
  parameter int LANES = 16
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic                        read_active,
  input  logic [$clog2(32/LANES)-1:0] read_beat,
  input  logic [9:0]                  read_seq,
  input  logic [5:0]                  read_pattern_row,

  input  logic [64*LANES-1:0]         beat_data,
  input  logic [2047:0]               pattern_row,

  output logic [235:0]                fail_map,
  output logic                        map_failed,
  output logic                        map_done,
  output logic                        map_done_next,
  output logic [9:0]                  map_seq,
  output logic [5:0]                  map_row
);

  localparam int BEATS = 32 / LANES;
  localparam int BEAT_BITS = $clog2(BEATS);
  localparam int BEAT_BYTES = 8 * LANES;
  localparam int TLP_BYTES = 236;
  localparam int MASK_BASE = 1888;
  localparam logic [BEAT_BITS-1:0] LAST_BEAT = BEAT_BITS'(BEATS - 1);

  logic                 compare_valid;
  logic [BEAT_BITS-1:0] compare_beat;
  logic [9:0]           compare_seq;
  logic [5:0]           compare_row;
  logic [235:0]         byte_fail;
  logic [BEATS-1:0]     segment_failed;

  // Beat on the macro outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= read_active;
    end
  end

  always_ff @(posedge clk) begin
    compare_beat <= read_beat;
    if (read_active && read_beat == '0) begin
      compare_seq <= read_seq;
      compare_row <= read_pattern_row;
    end
  end

  // Byte compare
  for (genvar i = 0; i < TLP_BYTES; i++) begin : g_byte
    localparam int LANE_BYTE = i % BEAT_BYTES;

    assign byte_fail[i] = |(beat_data[8*LANE_BYTE +: 8] ^ pattern_row[8*i +: 8]) && !pattern_row[MASK_BASE + i/2];
  end

  // Fail map, one gated segment per beat
  for (genvar beat = 0; beat < BEATS; beat++) begin : g_segment
    localparam int FIRST = beat * BEAT_BYTES;
    localparam int WIDTH = (FIRST + BEAT_BYTES > TLP_BYTES) ? TLP_BYTES - FIRST : BEAT_BYTES;

    logic             segment_clock;
    logic [WIDTH-1:0] segment;
    logic             failed;

    fcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (compare_valid && compare_beat == beat),
      .test_enable (scan_en),
      .gclk        (segment_clock)
    );

    always_ff @(posedge segment_clock) begin
      segment <= byte_fail[FIRST +: WIDTH];
    end

    // Fail flag of the segment. The last one is taken beside the segment in
    // groups of eight bytes, which splits its depth between the macro path
    // and the half-cycle path to the transfer registers. The others are
    // taken a cycle after their segment, still before the flit is complete.
    if (beat == BEATS - 1) begin : g_last
      localparam int GROUPS = (WIDTH + 7) / 8;

      logic [GROUPS-1:0] group_failed;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        localparam int GROUP_FIRST = FIRST + 8 * group;
        localparam int GROUP_WIDTH = (8 * group + 8 > WIDTH) ? WIDTH - 8 * group : 8;

        always_ff @(posedge segment_clock) begin
          group_failed[group] <= |byte_fail[GROUP_FIRST +: GROUP_WIDTH];
        end
      end

      assign failed = |group_failed;
    end else begin : g_early
      always_ff @(posedge clk) begin
        failed <= |segment;
      end
    end

    assign fail_map[FIRST +: WIDTH] = segment;
    assign segment_failed[beat] = failed;
  end

  // Flit complete
  assign map_done_next = compare_valid && compare_beat == LAST_BEAT;

  always_ff @(posedge clk) begin
    if (rst) begin
      map_done <= 1'b0;
    end else begin
      map_done <= map_done_next;
    end
  end

  always_ff @(posedge clk) begin
    if (map_done_next) begin
      map_seq <= compare_seq;
      map_row <= compare_row;
    end
  end

  assign map_failed = |segment_failed;

endmodule
