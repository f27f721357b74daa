// Top-level testbench of fcu_top
`timescale 1ns/1ps

module fcu_tb;

  import fcu_tb_pkg::*;

  // Run settings
  string test_name;
  int seed;
  real cclk_ns;
  real rclk_ns;
  real scanclk_ns;
  int timeout_us;
  int errors = 0;
  int error_limit = 5;

  // Clocks and resets
  logic cclk = 0;
  logic rclk = 0;
  logic scanclk = 0;
  logic test_mode = 0;
  logic [3:0] rxclk = '0;
  logic cclk_rst_n = 0;
  logic rclk_rst_n = 0;
  logic [3:0] rx_rst_n = '0;
  real rxclk_ns [4] = '{1.000, 0.999, 1.001, 1.002};
  real rxclk_phase [4] = '{0.131, 0.377, 0.613, 0.859};

  // Design ports
  logic [3:0] rx_valid;
  logic [3:0] rx_start;
  logic [1:0] rx_fec [4];
  logic [1023:0] rx_data [4];
  logic [3:0] ack_valid;
  logic [3:0] ack_ready;
  logic [11:0] ack_req [4];
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic seq_hclk;
  logic seq_run = 0;
  logic seq_clear = 0;
  logic [3:0] seq_pass;
  logic [3:0] seq_fail;
  logic [33:0] scan_out;

  // Case files
  logic [2047:0] pattern [64];
  logic [235:0] flips [1024];
  logic [235:0] expect_map [1024];
  logic [2047:0] crc_vectors [6];
  logic [2047:0] flit_vectors [6];
  logic [31:0] script [2048];
  localparam int STANDARD_OFFSETS [4] = '{0, 17, 38, 63};

  // What the design holds, as far as the bench knows
  logic [2047:0] dut_pattern [4][64];
  int dut_offset [4];
  int stim_offset [4];
  int variant_of [4][1024];
  logic [3:0] site_enable = '0;

  // Expected counts and records since the last clear
  int exp_flits [4];
  int exp_fails [4];
  logic [255:0] exp_records [4][$];
  int log_checked;
  int logged [4];
  int skipped [4];
  int dropped [4];
  int next_seq [4];
  bit abort_stream [4];

  fcu_top dut (
    .cclk       (cclk),
    .cclk_rst_n (cclk_rst_n),
    .rxclk0     (rxclk[0]),
    .rx0_rst_n  (rx_rst_n[0]),
    .rx0_valid  (rx_valid[0]),
    .rx0_start  (rx_start[0]),
    .rx0_fec    (rx_fec[0]),
    .rx0_data   (rx_data[0]),
    .ack0_valid (ack_valid[0]),
    .ack0_ready (ack_ready[0]),
    .ack0_req   (ack_req[0]),
    .rxclk1     (rxclk[1]),
    .rx1_rst_n  (rx_rst_n[1]),
    .rx1_valid  (rx_valid[1]),
    .rx1_start  (rx_start[1]),
    .rx1_fec    (rx_fec[1]),
    .rx1_data   (rx_data[1]),
    .ack1_valid (ack_valid[1]),
    .ack1_ready (ack_ready[1]),
    .ack1_req   (ack_req[1]),
    .rxclk2     (rxclk[2]),
    .rx2_rst_n  (rx_rst_n[2]),
    .rx2_valid  (rx_valid[2]),
    .rx2_start  (rx_start[2]),
    .rx2_fec    (rx_fec[2]),
    .rx2_data   (rx_data[2]),
    .ack2_valid (ack_valid[2]),
    .ack2_ready (ack_ready[2]),
    .ack2_req   (ack_req[2]),
    .rxclk3     (rxclk[3]),
    .rx3_rst_n  (rx_rst_n[3]),
    .rx3_valid  (rx_valid[3]),
    .rx3_start  (rx_start[3]),
    .rx3_fec    (rx_fec[3]),
    .rx3_data   (rx_data[3]),
    .ack3_valid (ack_valid[3]),
    .ack3_ready (ack_ready[3]),
    .ack3_req   (ack_req[3]),
    .rclk       (rclk),
    .rclk_rst_n (rclk_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .seq_hclk   (seq_hclk),
    .seq_run    (seq_run),
    .seq_clear  (seq_clear),
    .seq_pass   (seq_pass),
    .seq_fail   (seq_fail),
    .scanclk    (scanclk),
    .test_mode  (test_mode),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // In test mode the partners run on scanclk, as the design's trees do
  logic [3:0] link_clock;
  logic host_clock;

  assign link_clock = test_mode ? {4{scanclk}} : rxclk;
  assign host_clock = test_mode ? scanclk : rclk;

  fcu_tb_link #(.PORT(0)) u_link0 (
    .rxclk     (link_clock[0]),
    .rst_pin_n (rx_rst_n[0] && cclk_rst_n),
    .rx_valid  (rx_valid[0]),
    .rx_start  (rx_start[0]),
    .rx_fec    (rx_fec[0]),
    .rx_data   (rx_data[0]),
    .ack_valid (ack_valid[0]),
    .ack_ready (ack_ready[0]),
    .ack_req   (ack_req[0])
  );

  fcu_tb_link #(.PORT(1)) u_link1 (
    .rxclk     (link_clock[1]),
    .rst_pin_n (rx_rst_n[1] && cclk_rst_n),
    .rx_valid  (rx_valid[1]),
    .rx_start  (rx_start[1]),
    .rx_fec    (rx_fec[1]),
    .rx_data   (rx_data[1]),
    .ack_valid (ack_valid[1]),
    .ack_ready (ack_ready[1]),
    .ack_req   (ack_req[1])
  );

  fcu_tb_link #(.PORT(2)) u_link2 (
    .rxclk     (link_clock[2]),
    .rst_pin_n (rx_rst_n[2] && cclk_rst_n),
    .rx_valid  (rx_valid[2]),
    .rx_start  (rx_start[2]),
    .rx_fec    (rx_fec[2]),
    .rx_data   (rx_data[2]),
    .ack_valid (ack_valid[2]),
    .ack_ready (ack_ready[2]),
    .ack_req   (ack_req[2])
  );

  fcu_tb_link #(.PORT(3)) u_link3 (
    .rxclk     (link_clock[3]),
    .rst_pin_n (rx_rst_n[3] && cclk_rst_n),
    .rx_valid  (rx_valid[3]),
    .rx_start  (rx_start[3]),
    .rx_fec    (rx_fec[3]),
    .rx_data   (rx_data[3]),
    .ack_valid (ack_valid[3]),
    .ack_ready (ack_ready[3]),
    .ack_req   (ack_req[3])
  );

  fcu_tb_host u_host (
    .rclk      (host_clock),
    .rst_pin_n (rclk_rst_n && cclk_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // Clock generators
  //
  // In test mode the functional clocks stop high rather than low. A test
  // multiplexer that kept its functional input would then pass no scanclk
  // edge at all, where a low input would let them through the AND-OR gate.
  int cclk_high_ps;
  int cclk_low_ps;

  initial begin
    #0.001;
    forever begin
      #(cclk_high_ps * 1ps) cclk = 1;
      #(cclk_low_ps * 1ps) cclk = test_mode;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_rxclk
    initial begin
      #(rxclk_phase[p]);
      forever begin
        #(rxclk_ns[p] / 2.0) rxclk[p] = ~rxclk[p] || test_mode;
      end
    end
  end

  initial begin
    #3.3;
    forever begin
      #(rclk_ns / 2.0) rclk = ~rclk || test_mode;
    end
  end

  // Watchdog
  initial begin
    #1;
    #(timeout_us * 1us);
    fail($sformatf("watchdog: %0d us passed", timeout_us));
    finish_run();
  end

  // Pass and fail outputs follow STATUS
  logic [3:0] seq_pass_seen;
  logic [3:0] seq_fail_seen;
  always @(posedge seq_hclk) begin
    seq_pass_seen <= seq_pass;
    seq_fail_seen <= seq_fail;
  end

  // Last rise of reg_ack, for the read latency checks
  realtime reg_ack_rise = 0;
  always @(posedge reg_ack) begin
    reg_ack_rise = $realtime;
  end

  // Reporting

  function automatic void fail(input string text);
    errors++;
    $display("ERROR: at %0t: %s", $time, text);
  endfunction

  function automatic int total_errors();
    return errors + u_host.errors + u_link0.errors + u_link1.errors + u_link2.errors + u_link3.errors;
  endfunction

  task automatic finish_run();
    if (total_errors() > 0) begin
      $display("BENCH FAIL (%0d errors)", total_errors());
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  always @(posedge host_clock) begin
    if (total_errors() >= error_limit) begin
      $display("stopping after %0d errors", total_errors());
      finish_run();
    end
  end

  function automatic void check_equal(input string what, input longint seen, input longint wanted);
    if (seen != wanted) begin
      fail($sformatf("%s: read %0d (%h), expected %0d (%h)", what, seen, seen, wanted, wanted));
    end
  endfunction

  // Link dispatch

  task automatic link_send(input int p, input logic [2047:0] flit, input int fault, input bit corrected, input int gap);
    case (p)
      0: u_link0.send(flit, fault, corrected, gap);
      1: u_link1.send(flit, fault, corrected, gap);
      2: u_link2.send(flit, fault, corrected, gap);
      default: u_link3.send(flit, fault, corrected, gap);
    endcase
  endtask

  task automatic link_stray(input int p, input logic [1023:0] data);
    case (p)
      0: u_link0.stray(data);
      1: u_link1.stray(data);
      2: u_link2.stray(data);
      default: u_link3.stray(data);
    endcase
  endtask

  task automatic link_idle(input int p, input int cycles);
    case (p)
      0: u_link0.idle(cycles);
      1: u_link1.idle(cycles);
      2: u_link2.idle(cycles);
      default: u_link3.idle(cycles);
    endcase
  endtask

  task automatic link_quiet(input int p, input int cycles);
    case (p)
      0: u_link0.wait_quiet(cycles);
      1: u_link1.wait_quiet(cycles);
      2: u_link2.wait_quiet(cycles);
      default: u_link3.wait_quiet(cycles);
    endcase
  endtask

  function automatic int link_last_ack(input int p);
    case (p)
      0: return u_link0.last_ack;
      1: return u_link1.last_ack;
      2: return u_link2.last_ack;
      default: return u_link3.last_ack;
    endcase
  endfunction

  function automatic int link_requests(input int p);
    case (p)
      0: return u_link0.taken.size();
      1: return u_link1.taken.size();
      2: return u_link2.taken.size();
      default: return u_link3.taken.size();
    endcase
  endfunction

  function automatic logic [11:0] link_pop(input int p);
    case (p)
      0: return u_link0.taken.pop_front();
      1: return u_link1.taken.pop_front();
      2: return u_link2.taken.pop_front();
      default: return u_link3.taken.pop_front();
    endcase
  endfunction

  function automatic void link_forget(input int p);
    case (p)
      0: u_link0.forget();
      1: u_link1.forget();
      2: u_link2.forget();
      default: u_link3.forget();
    endcase
  endfunction

  function automatic void link_ready(input int p, input int mode, input int percent);
    case (p)
      0: begin u_link0.ready_mode = mode; u_link0.ready_percent = percent; end
      1: begin u_link1.ready_mode = mode; u_link1.ready_percent = percent; end
      2: begin u_link2.ready_mode = mode; u_link2.ready_percent = percent; end
      default: begin u_link3.ready_mode = mode; u_link3.ready_percent = percent; end
    endcase
  endfunction

  function automatic void links_checking(input bit value);
    u_link0.checking = value;
    u_link1.checking = value;
    u_link2.checking = value;
    u_link3.checking = value;
  endfunction

  // Stimulus and expectations

  function automatic logic [2047:0] flit_of(input int site, input int seq);
    int variant;
    int row_index;
    logic [235:0] bits;
    seq = seq % 1024;
    variant = variant_of[site][seq];
    row_index = (seq + stim_offset[site]) % 64;
    bits = variant >= 2 ? '0 : flips[variant * 512 + site * 128 + seq % RESIDUES];
    return make_flit(pattern[row_index], bits, site, seq, 1'b1);
  endfunction

  function automatic logic [2047:0] idle_flit(input int site, input int seq);
    return make_flit(pattern[seq % 64], '0, site, seq, 1'b0);
  endfunction

  function automatic logic [255:0] record_of(input int site, input int seq);
    int row_index;
    seq = seq % 1024;
    row_index = (seq + dut_offset[site]) % 64;
    return make_record(compare(flit_of(site, seq), dut_pattern[site][row_index]), seq, row_index, site);
  endfunction

  // A flit of an enabled site was compared
  function automatic void expect_compare(input int site, input int seq);
    logic [255:0] record;
    if (!site_enable[site] || !seq_run) begin
      return;
    end
    record = record_of(site, seq);
    exp_flits[site]++;
    if (record[235:0] != '0) begin
      exp_fails[site]++;
      exp_records[site].push_back(record);
    end
  endfunction

  function automatic void expect_clear();
    for (int s = 0; s < 4; s++) begin
      exp_flits[s] = 0;
      exp_fails[s] = 0;
      exp_records[s].delete();
      logged[s] = 0;
      skipped[s] = 0;
      dropped[s] = 0;
    end
    log_checked = 0;
  endfunction

  // Register access

  task automatic reg_write_word(input logic [15:0] addr, input logic [31:0] data);
    u_host.write(addr, data);
  endtask

  task automatic reg_read_word(input logic [15:0] addr, output logic [31:0] data);
    u_host.read(addr, data);
  endtask

  task automatic reg_expect(input string what, input logic [15:0] addr, input logic [31:0] wanted);
    logic [31:0] data;
    u_host.read(addr, data);
    check_equal(what, data, wanted);
  endtask

  task automatic set_site_enable(input logic [3:0] value);
    reg_write_word(REG_SITE_ENABLE, {28'd0, value});
    site_enable = value;
  endtask

  task automatic set_offset(input int site, input int value);
    reg_write_word(REG_OFFSET + 16'(4 * site), 32'(value));
    dut_offset[site] = value;
  endtask

  // Loads parts of every row into the sites of site_mask
  task automatic load_pattern(input logic [3:0] site_mask, input bit full);
    for (int r = 0; r < 64; r++) begin
      for (int k = 0; k < 8; k++) begin
        if (full || k == 7 || k == r % 7) begin
          if (!full || k == 0) begin
            reg_write_word(REG_PAT_ADDR, {12'd0, site_mask, 4'd0, 6'(r), 6'(8 * k)});
          end
          for (int w = 0; w < 8; w++) begin
            reg_write_word(REG_PAT_DATA, pattern[r][256 * k + 32 * w +: 32]);
          end
        end
      end
      for (int s = 0; s < 4; s++) begin
        if (site_mask[s]) begin
          dut_pattern[s][r] = pattern[r];
        end
      end
    end
  endtask

  task automatic clear_counters();
    reg_write_word(REG_CLEAR, 32'd1);
    expect_clear();
  endtask

  // Power-up and configuration

  task automatic power_up();
    cclk_rst_n = 0;
    rclk_rst_n = 0;
    rx_rst_n = '0;
    fork
      begin #120; cclk_rst_n = 1; end
      begin #125; rclk_rst_n = 1; end
      begin #20.5; rx_rst_n[0] = 1; end
      begin #31.7; rx_rst_n[1] = 1; end
      begin #44.2; rx_rst_n[2] = 1; end
      begin #101.9; rx_rst_n[3] = 1; end
    join
    #10;
    u_host.checking = 1;
    links_checking(1);
    #100;
  endtask

  task automatic configure(input bit full_pattern);
    for (int s = 0; s < 4; s++) begin
      stim_offset[s] = STANDARD_OFFSETS[s];
      set_offset(s, STANDARD_OFFSETS[s]);
    end
    load_pattern(4'hF, full_pattern);
    @(posedge seq_hclk);
    seq_run <= 1'b1;
    set_site_enable(4'hF);
    clear_counters();
  endtask

  // Link partner behaviour

  // Resends from the last ACK until last is acknowledged
  task automatic recover(input int p, input int last);
    int rounds;
    int seen;
    int start;
    rounds = 0;
    while (link_last_ack(p) != last % 1024 && !abort_stream[p]) begin
      seen = link_last_ack(p);
      link_idle(p, 1);
      link_quiet(p, 40);
      if (link_last_ack(p) == last % 1024) begin
        break;
      end
      start = (link_last_ack(p) + 1) % 1024;
      for (int k = 0; k < 16 && distance(start, last % 1024) >= k; k++) begin
        link_send(p, flit_of(p, start + k), FAULT_NONE, 0, 0);
      end
      rounds++;
      if (rounds > 200) begin
        fail($sformatf("port %0d: no ACK of %0d after %0d replay rounds (last ACK %0d)", p, last % 1024, rounds, seen));
        return;
      end
    end
  endtask

  // Flits first .. first+count-1 in order, with replays, idles and bad copies
  task automatic stream(input int p, input int first, input int count, input int spacing,
                        input int hold_percent, input int idle_percent, input int bad_percent);
    int order[$];
    int late[$];
    int late_at[$];
    int seq;
    int position;
    for (int i = 0; i < count; i++) begin
      order.push_back(first + i);
    end

    // withhold some flits and send them a few places later
    for (int i = 0; i < order.size() - 8; i++) begin
      if ($urandom_range(99) < hold_percent) begin
        seq = order[i];
        order.delete(i);
        order.insert(i + $urandom_range(6, 1), seq);
      end
    end

    position = 0;
    while ((position < order.size() || late.size() > 0) && !abort_stream[p]) begin
      if (late.size() > 0 && (late_at[0] <= position || position >= order.size())) begin
        seq = late.pop_front();
        void'(late_at.pop_front());
        link_send(p, flit_of(p, seq), FAULT_NONE, 0, 0);
      end else begin
        seq = order[position];
        position++;
        if ($urandom_range(99) < idle_percent) begin
          link_send(p, idle_flit(p, seq), FAULT_NONE, 0, 0);
        end
        if ($urandom_range(99) < bad_percent) begin
          link_send(p, flit_of(p, seq), $urandom_range(1) ? FAULT_CRC : FAULT_FEC, 0, 0);
          late.push_back(seq);
          late_at.push_back(position + $urandom_range(5, 1));
        end else begin
          link_send(p, flit_of(p, seq), FAULT_NONE, $urandom_range(3) == 0, 0);
        end
      end
      if (spacing > 0) begin
        link_idle(p, spacing);
      end
    end
    link_idle(p, 1);
    recover(p, first + count - 1);
  endtask

  // A stream that continues the port's numbering, and its expected compares
  task automatic traffic(input int p, input int count, input int spacing, input int hold_percent,
                         input int idle_percent, input int bad_percent);
    int first;
    first = next_seq[p];
    next_seq[p] = (first + count) % 1024;
    stream(p, first, count, spacing, hold_percent, idle_percent, bad_percent);
    if (!abort_stream[p]) begin
      expect_range(p, first, count);
    end
  endtask

  // The port's tracker was reset, so numbering starts again at 0
  function automatic void restart_numbering(input int p);
    next_seq[p] = 0;
    link_forget(p);
    abort_stream[p] = 0;
  endfunction

  // Compared flits of a finished stream, in order
  function automatic void expect_range(input int site, input int first, input int count);
    for (int i = 0; i < count; i++) begin
      expect_compare(site, (first + i) % 1024);
    end
  endfunction

  // Log and counter check

  task automatic read_record(input int index, output logic [255:0] record);
    logic [31:0] word;
    reg_write_word(REG_LOG_ADDR, 32'(index * 8));
    for (int w = 0; w < 8; w++) begin
      reg_read_word(REG_LOG_DATA, word);
      record[32 * w +: 32] = word;
    end
  endtask

  // Checks new log records against the expected ones of their site
  task automatic check_log();
    logic [31:0] count;
    logic [255:0] record;
    int site;
    bit found;
    reg_read_word(REG_LOG_COUNT, count);
    if (count > 256) begin
      fail($sformatf("LOG_COUNT %0d over 256", count));
      return;
    end
    if (count < log_checked) begin
      fail($sformatf("LOG_COUNT fell from %0d to %0d", log_checked, count));
      return;
    end
    if (count > log_checked) begin
      reg_write_word(REG_LOG_ADDR, 32'(log_checked * 8));
    end
    for (int r = log_checked; r < count; r++) begin
      for (int w = 0; w < 8; w++) begin
        logic [31:0] word;
        reg_read_word(REG_LOG_DATA, word);
        record[32 * w +: 32] = word;
      end
      site = int'(record[253:252]);
      found = 0;
      while (exp_records[site].size() > 0 && !found) begin
        if (exp_records[site][0][245:236] == record[245:236]) begin
          found = 1;
          if (exp_records[site][0] != record) begin
            fail($sformatf("log record %0d (site %0d seq %0d): read %h, expected %h", r, site,
                           record[245:236], record, exp_records[site][0]));
          end
        end else begin
          skipped[site]++;
        end
        void'(exp_records[site].pop_front());
      end
      if (!found) begin
        fail($sformatf("log record %0d (site %0d seq %0d row %0d) matches no failing flit", r, site,
                       record[245:236], record[251:246]));
      end
      logged[site]++;
    end
    log_checked = count;
  endtask

  task automatic check_counters();
    logic [31:0] flits;
    logic [31:0] fails;
    logic [31:0] lost;
    logic [31:0] status;
    logic [31:0] wanted_status;
    check_log();
    wanted_status = '0;
    for (int s = 0; s < 4; s++) begin
      reg_read_word(REG_FLITS + 16'(4 * s), flits);
      reg_read_word(REG_FAILS + 16'(4 * s), fails);
      reg_read_word(REG_LOST + 16'(4 * s), lost);
      check_equal($sformatf("FLITS%0d", s), flits, exp_flits[s]);
      check_equal($sformatf("FAILS%0d", s), fails, exp_fails[s]);
      check_equal($sformatf("LOST%0d + logged records", s), lost + logged[s] + dropped[s], exp_fails[s]);
      wanted_status[s] = exp_flits[s] > 0 && exp_fails[s] == 0;
      wanted_status[4 + s] = exp_fails[s] > 0;
    end
    wanted_status[8] = log_checked == 256;
    reg_read_word(REG_STATUS, status);
    check_equal("STATUS", status, wanted_status);
    check_equal("seq_pass", seq_pass_seen, wanted_status[3:0]);
    check_equal("seq_fail", seq_fail_seen, wanted_status[7:4]);
  endtask

  // Waits for the drain and the log to settle
  task automatic settle();
    #300;
  endtask

  // Runs

  `include "fcu_tb_runs.svh"

  // Self-check of the bench's flit builder against the model's files
  task automatic check_stimulus();
    int index;
    logic [2047:0] flit;
    logic [235:0] fail_map;
    for (int v = 0; v < 6; v++) begin
      if (crc64(crc_vectors[v]) != flit_crc(crc_vectors[v])) begin
        fail($sformatf("CRC vector %0d: bench CRC differs from the model", v));
      end
    end
    for (int s = 0; s < 4; s++) begin
      stim_offset[s] = STANDARD_OFFSETS[s];
    end
    for (int v = 0; v < 2; v++) begin
      for (int s = 0; s < 4; s++) begin
        for (int r = 0; r < RESIDUES; r++) begin
          index = v * 512 + s * 128 + r;
          variant_of[s][r] = v;
          flit = flit_of(s, r);
          fail_map = compare(flit, pattern[(r + STANDARD_OFFSETS[s]) % 64]);
          if (fail_map != expect_map[index]) begin
            fail($sformatf("bench compare differs from the model for variant %0d site %0d flit %0d", v, s, r));
          end
        end
      end
    end
    begin
      int sample_site [6] = '{0, 1, 2, 3, 0, 3};
      int sample_seq [6] = '{0, 5, 130, 1023, 515, 64};
      int sample_variant [6] = '{0, 0, 1, 0, 1, 1};
      for (int k = 0; k < 6; k++) begin
        variant_of[sample_site[k]][sample_seq[k]] = sample_variant[k];
        if (flit_of(sample_site[k], sample_seq[k]) != flit_vectors[k]) begin
          fail($sformatf("flit vector %0d: bench flit differs from the model", k));
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", cclk_ns)) cclk_ns = 0.6667;
    if (!$value$plusargs("rclk_ns=%f", rclk_ns)) rclk_ns = 2.5;
    if (!$value$plusargs("scanclk_ns=%f", scanclk_ns)) scanclk_ns = 10.0;
    if (!$value$plusargs("timeout_us=%d", timeout_us)) timeout_us = 2000;
    cclk_high_ps = int'(cclk_ns * 500.0);
    cclk_low_ps = int'(cclk_ns * 1000.0) - cclk_high_ps;
    void'($urandom(seed));
    $display("test %s seed %0d cclk %0.4f ns", test_name, seed, cclk_ns);

    $readmemh("tests/cases/pattern.hex", pattern);
    $readmemh("tests/cases/flips.hex", flips);
    $readmemh("tests/cases/expect.hex", expect_map);
    $readmemh("tests/cases/crc_vectors.txt", crc_vectors);
    $readmemh("tests/cases/flit_vectors.hex", flit_vectors);
    $readmemh("tests/cases/acknak.hex", script);
    for (int s = 0; s < 4; s++) begin
      dut_offset[s] = 0;
      next_seq[s] = 0;
      abort_stream[s] = 0;
      for (int n = 0; n < 1024; n++) begin
        variant_of[s][n] = 0;
      end
      for (int r = 0; r < 64; r++) begin
        dut_pattern[s][r] = 'x;
      end
    end
    expect_clear();
    check_stimulus();

    case (test_name)
      "workload": run_workload();
      "replay": run_replay();
      "busy_slot": run_busy_slot();
      "all_fail": run_all_fail();
      "log_read_clears": run_log_read_clears();
      "registers": run_registers();
      "acknak": run_acknak();
      "reset_each": run_reset_each();
      "reset_min": run_reset_min();
      "reset_sweep": run_reset_sweep();
      "port_reset": run_port_reset();
      "test_clocks": run_test_clocks();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
