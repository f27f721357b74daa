// Port partition: receive side, reorder window, drain, compare and records
module fcu_port #(
  parameter int LANES = 16
) (
  // receive side, south edge
  input  logic                rxclk,
  input  logic                rx_rst_n,
  input  logic                rx_valid,
  input  logic                rx_start,
  input  logic [1:0]          rx_fec,
  input  logic [64*LANES-1:0] rx_data,
  output logic                ack_valid,
  input  logic                ack_ready,
  output logic [11:0]         ack_req,
  // core clocks and reset, north edge
  input  logic                cclk,
  input  logic                hclk,
  input  logic                cclk_rst_n,
  // pattern load (hclk)
  input  logic                pat_valid,
  input  logic [8:0]          pat_addr,
  input  logic [255:0]        pat_data,
  // fail records (hclk)
  output logic                rec_valid,
  input  logic                rec_ready,
  output logic [255:0]        rec_data,
  // events and control (hclk)
  output logic                evt_flit,
  output logic                evt_fail,
  output logic                evt_lost,
  input  logic                ctl_enable,
  input  logic [5:0]          ctl_offset,
  // test
  input  logic                scanclk,
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out
);

  localparam int BEATS = 32 / LANES;
  localparam int ROW_BITS = 6 + $clog2(BEATS);

  // Chains are stitched after placement
  assign scan_out = '0;

  // Receive clock, scan clock in shift mode
  logic rx_clock;

  fcu_clock_mux u_rxclk_mux (
    .clk_func  (rxclk),
    .clk_test  (scanclk),
    .test_mode (test_mode),
    .clk_out   (rx_clock)
  );

  // Link reset: both sides of the notice queue, the drain and the records
  logic link_rst_n;
  logic rx_released;
  logic cc_released;
  logic rx_rst;
  logic rx_rst_both;
  logic cc_rst;
  logic cc_rst_both;

  assign link_rst_n = rx_rst_n && cclk_rst_n;

  fcu_reset_bridge u_rx_reset (
    .clk           (rx_clock),
    .rst_n         (link_rst_n),
    .peer_released (cc_released),
    .released      (rx_released),
    .rst           (rx_rst),
    .rst_both      (rx_rst_both)
  );

  fcu_reset_bridge u_cc_reset (
    .clk           (cclk),
    .rst_n         (link_rst_n),
    .peer_released (rx_released),
    .released      (cc_released),
    .rst           (cc_rst),
    .rst_both      (cc_rst_both)
  );

  // Core reset: pattern load and control inputs
  logic core_rst;

  fcu_reset_sync u_core_reset (
    .clk   (cclk),
    .rst_n (cclk_rst_n),
    .rst   (core_rst)
  );

  // hclk copies of the cclk resets. cclk and hclk are one timed pair, so a
  // reset crosses as ordinary data. It passes a falling-edge register so
  // that the hclk side never samples a cclk register at a shared edge. The
  // link reset is copied once more first, to keep its large fan-out off that
  // half-cycle path.
  logic cc_rst_late;
  logic cc_rst_fall;
  logic core_rst_fall;
  logic cc_rst_hclk;
  logic core_rst_hclk;

  always_ff @(posedge cclk) begin
    cc_rst_late <= cc_rst;
  end

  always_ff @(negedge cclk) begin
    cc_rst_fall <= cc_rst_late;
    core_rst_fall <= core_rst;
  end

  always_ff @(posedge hclk) begin
    cc_rst_hclk <= cc_rst_fall;
    core_rst_hclk <= core_rst_fall;
  end

  // Control inputs
  logic       enable;
  logic [5:0] offset;

  always_ff @(posedge hclk) begin
    if (core_rst_hclk) begin
      enable <= 1'b0;
      offset <= '0;
    end else begin
      enable <= ctl_enable;
      offset <= ctl_offset;
    end
  end

  // Receive side
  logic                win_wen;
  logic [ROW_BITS-1:0] win_waddr;
  logic [64*LANES-1:0] win_wdata;
  logic                notice_push;
  logic [5:0]          notice_push_slot;
  logic [6:0]          drained_count;

  fcu_port_rx #(
    .LANES (LANES)
  ) u_rx (
    .rxclk         (rx_clock),
    .rst           (rx_rst),
    .scan_en       (scan_en),
    .rx_valid      (rx_valid),
    .rx_start      (rx_start),
    .rx_fec        (rx_fec),
    .rx_data       (rx_data),
    .ack_valid     (ack_valid),
    .ack_ready     (ack_ready),
    .ack_req       (ack_req),
    .win_wen       (win_wen),
    .win_waddr     (win_waddr),
    .win_wdata     (win_wdata),
    .notice_push   (notice_push),
    .notice_slot   (notice_push_slot),
    .drained_count (drained_count)
  );

  // Insert notices to cclk, drained slots back
  logic       notice_valid;
  logic [5:0] notice_slot;
  logic       notice_pop;
  logic       drained;

  fcu_notice_queue u_queue (
    .wclk          (rx_clock),
    .wrst          (rx_rst),
    .wrst_both     (rx_rst_both),
    .push          (notice_push),
    .push_slot     (notice_push_slot),
    .drained_count (drained_count),
    .rclk          (cclk),
    .rrst          (cc_rst),
    .rrst_both     (cc_rst_both),
    .notice_valid  (notice_valid),
    .notice_slot   (notice_slot),
    .notice_pop    (notice_pop),
    .drained       (drained)
  );

  // Drain
  logic                               start;
  logic [5:0]                         start_row;
  logic [LANES-1:0]                   read_enable;
  logic [LANES-1:0][ROW_BITS-1:0]     read_row;
  logic                               read_active;
  logic [$clog2(BEATS)-1:0]           read_beat;
  logic [9:0]                         read_seq;
  logic [5:0]                         read_pattern_row;

  fcu_drain #(
    .LANES (LANES)
  ) u_drain (
    .clk              (cclk),
    .rst              (cc_rst),
    .notice_valid     (notice_valid),
    .notice_slot      (notice_slot),
    .notice_pop       (notice_pop),
    .drained          (drained),
    .offset           (offset),
    .start            (start),
    .start_row        (start_row),
    .read_enable      (read_enable),
    .read_row         (read_row),
    .read_active      (read_active),
    .read_beat        (read_beat),
    .read_seq         (read_seq),
    .read_pattern_row (read_pattern_row)
  );

  // Window
  logic [64*LANES-1:0] beat_data;

  fcu_window #(
    .LANES (LANES)
  ) u_window (
    .wclk        (rx_clock),
    .wen         (win_wen),
    .waddr       (win_waddr),
    .wdata       (win_wdata),
    .rclk        (cclk),
    .read_enable (read_enable),
    .read_row    (read_row),
    .rdata       (beat_data)
  );

  // Pattern memory
  logic [2047:0] pattern_row;

  fcu_pattern_mem u_pattern (
    .cclk       (cclk),
    .hclk       (hclk),
    .rst_fall   (core_rst_fall),
    .rst_hclk   (core_rst_hclk),
    .scan_en    (scan_en),
    .pat_valid  (pat_valid),
    .pat_addr   (pat_addr),
    .pat_data   (pat_data),
    .read_start (start),
    .read_row   (start_row),
    .row_data   (pattern_row)
  );

  // Compare
  logic [235:0] fail_map;
  logic         map_failed;
  logic         map_done;
  logic         map_done_next;
  logic [9:0]   map_seq;
  logic [5:0]   map_row;

  fcu_compare #(
    .LANES (LANES)
  ) u_compare (
    .clk              (cclk),
    .rst              (cc_rst),
    .scan_en          (scan_en),
    .read_active      (read_active),
    .read_beat        (read_beat),
    .read_seq         (read_seq),
    .read_pattern_row (read_pattern_row),
    .beat_data        (beat_data),
    .pattern_row      (pattern_row),
    .fail_map         (fail_map),
    .map_failed       (map_failed),
    .map_done         (map_done),
    .map_done_next    (map_done_next),
    .map_seq          (map_seq),
    .map_row          (map_row)
  );

  // Records and events
  fcu_record_builder u_record (
    .cclk      (cclk),
    .hclk      (hclk),
    .rst       (cc_rst),
    .rst_hclk  (cc_rst_hclk),
    .scan_en   (scan_en),
    .fail_map  (fail_map),
    .map_failed (map_failed),
    .map_done  (map_done),
    .map_done_next (map_done_next),
    .map_seq   (map_seq),
    .map_row   (map_row),
    .enable    (enable),
    .rec_valid (rec_valid),
    .rec_ready (rec_ready),
    .rec_data  (rec_data),
    .evt_flit  (evt_flit),
    .evt_fail  (evt_fail),
    .evt_lost  (evt_lost)
  );

endmodule
