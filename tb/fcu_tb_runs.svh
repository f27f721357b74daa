// Runs of fcu_tb, included into the module

  // Mixed traffic: one flit in eight fails, two in eight differ in masked bytes only
  function automatic void mixed_variants(input int site);
    for (int n = 0; n < 1024; n++) begin
      variant_of[site][n] = (n % 8 == 7 || n % 8 == 1 || n % 8 == 2) ? 0 : 2;
    end
  endfunction

  function automatic void all_variants(input int site, input int variant);
    for (int n = 0; n < 1024; n++) begin
      variant_of[site][n] = variant;
    end
  endfunction

  // Drain rate during a backlog
  //
  // Flit e is withheld while e+1 .. e+63 are written, so that releasing it
  // hands the drain 64 flits at once, and more flits follow at line rate to
  // keep the backlog up. FLITS of the port is read twice while the backlog
  // lasts; both reads take the same path through the register port, so the
  // time between their requests is the time between their samples within one
  // hclk cycle.
  task automatic measure_drain(input int p, input int e, input int extra, output real cclk_per_flit);
    logic [31:0] first_count;
    logic [31:0] second_count;
    realtime first_time;
    realtime second_time;
    for (int k = 1; k < 64; k++) begin
      link_send(p, flit_of(p, e + k), FAULT_NONE, 0, 0);
    end
    link_idle(p, 60);
    fork
      begin
        link_send(p, flit_of(p, e), FAULT_NONE, 0, 0);
        link_idle(p, 24);
        for (int k = 64; k < 64 + extra; k++) begin
          link_send(p, flit_of(p, e + k), FAULT_NONE, 0, 0);
        end
        link_idle(p, 1);
      end
      begin
        #12;
        u_host.read(REG_FLITS + 16'(4 * p), first_count);
        first_time = u_host.request_time;
        #(150.0 - (($realtime - first_time) / 1ns) - rclk_ns / 2.0);
        u_host.read(REG_FLITS + 16'(4 * p), second_count);
        second_time = u_host.request_time;
      end
    join
    recover(p, e + 63 + extra);
    expect_range(p, e, 64 + extra);
    if (second_count <= first_count) begin
      fail($sformatf("port %0d: FLITS did not move during the backlog (%0d, %0d)", p, first_count, second_count));
      cclk_per_flit = 0.0;
      return;
    end
    cclk_per_flit = ((second_time - first_time) / 1ns / cclk_ns) / real'(second_count - first_count);
    $display("port %0d drain: %0d flits in %0.1f ns", p, second_count - first_count, (second_time - first_time) / 1ns);
    if (cclk_per_flit > 2.1 || cclk_per_flit < 1.9) begin
      fail($sformatf("port %0d: %0.2f cclk cycles per flit during a backlog, expected 2", p, cclk_per_flit));
    end
  endtask

  // One flit in 64 fails and two differ in masked bytes only, so that the
  // log takes records all through a long line-rate stream on four ports
  function automatic void sparse_variants(input int site);
    for (int n = 0; n < 1024; n++) begin
      variant_of[site][n] = (n % 64 == 7 || n % 64 == 1 || n % 64 == 2) ? 0 : 2;
    end
  endfunction

  // Writes a part of a row again with the data that the sites already hold
  task automatic reload_part(input int row, input int part);
    reg_write_word(REG_PAT_ADDR, {12'd0, 4'hF, 4'd0, 6'(row), 6'(8 * part)});
    for (int w = 0; w < 8; w++) begin
      reg_write_word(REG_PAT_DATA, pattern[row][256 * part + 32 * w +: 32]);
    end
  endtask

  // Power window at line rate
  //
  // Every port sends count flits back to back, one every two rxclk cycles,
  // which is one every three cclk cycles. The window opens once the pipelines
  // are full and closes before the first port runs out of flits, and the
  // power check reads its bounds from the FIGURE lines. Inside it the host
  // loads parts that configure wrote, with the same data, so the pattern
  // writers and the pattern memories' write ports switch too.
  task automatic line_rate_window(input int count);
    real start_ns;
    real end_ns;
    real fastest_ns;
    bit closed;
    int row;
    logic [31:0] word;
    settle();
    check_counters();
    clear_counters();
    for (int s = 0; s < 4; s++) begin
      sparse_variants(s);
      link_ready(s, 1, 100);
    end
    fastest_ns = rxclk_ns[0];
    for (int p = 1; p < 4; p++) begin
      if (rxclk_ns[p] < fastest_ns) begin
        fastest_ns = rxclk_ns[p];
      end
    end
    start_ns = $realtime / 1ns + 150.0;
    end_ns = $realtime / 1ns + 2.0 * fastest_ns * count - 150.0;
    closed = 0;
    fork
      traffic(0, count, 0, 0, 0, 0);
      traffic(1, count, 0, 0, 0, 0);
      traffic(2, count, 0, 0, 0, 0);
      traffic(3, count, 0, 0, 0, 0);
      begin
        #(start_ns * 1ns - $realtime);
        $display("FIGURE line_rate_from_ns %0.1f", start_ns);
        #(end_ns * 1ns - $realtime);
        $display("FIGURE line_rate_to_ns %0.1f", end_ns);
        closed = 1;
      end
      begin
        row = 0;
        while (!closed) begin
          reload_part(row, row % 2 == 0 ? 7 : row % 7);
          reg_read_word(REG_FLITS + 16'(4 * (row % 4)), word);
          row = (row + 5) % 64;
        end
      end
    join
    settle();
    check_window();
  endtask

  // Counters after the power window. All of its records fit the log, and one
  // in 16 is read back, which keeps the run inside the bench's time.
  task automatic check_window();
    logic [31:0] value;
    logic [31:0] wanted_status;
    logic [255:0] record;
    int total;
    int site;
    bit found;
    total = 0;
    for (int s = 0; s < 4; s++) begin
      total += exp_fails[s];
    end
    if (total > 256) begin
      fail($sformatf("power window: %0d failing flits do not fit the log", total));
    end
    reg_read_word(REG_LOG_COUNT, value);
    check_equal("LOG_COUNT after the power window", value, total);
    for (int r = 0; r < total; r += 16) begin
      read_record(r, record);
      site = int'(record[253:252]);
      found = 0;
      foreach (exp_records[site][k]) begin
        if (!found && exp_records[site][k][245:236] == record[245:236]) begin
          found = 1;
          if (exp_records[site][k] != record) begin
            fail($sformatf("log record %0d (site %0d seq %0d): read %h, expected %h", r, site,
                           record[245:236], record, exp_records[site][k]));
          end
        end
      end
      if (!found) begin
        fail($sformatf("log record %0d (site %0d seq %0d) matches no failing flit", r, site, record[245:236]));
      end
    end
    wanted_status = '0;
    for (int s = 0; s < 4; s++) begin
      reg_read_word(REG_FLITS + 16'(4 * s), value);
      check_equal($sformatf("FLITS%0d", s), value, exp_flits[s]);
      reg_read_word(REG_FAILS + 16'(4 * s), value);
      check_equal($sformatf("FAILS%0d", s), value, exp_fails[s]);
      reg_read_word(REG_LOST + 16'(4 * s), value);
      check_equal($sformatf("LOST%0d", s), value, 0);
      wanted_status[s] = exp_flits[s] > 0 && exp_fails[s] == 0;
      wanted_status[4 + s] = exp_fails[s] > 0;
    end
    wanted_status[8] = total == 256;
    reg_read_word(REG_STATUS, value);
    check_equal("STATUS", value, wanted_status);
    check_equal("seq_pass", seq_pass_seen, wanted_status[3:0]);
    check_equal("seq_fail", seq_fail_seen, wanted_status[7:4]);
  endtask

  // Run: sustained line-rate workload on all four ports
  task automatic run_workload();
    int count;
    int window_flits;
    real drain;
    if (!$value$plusargs("flits=%d", count)) count = 400;
    if (!$value$plusargs("window_flits=%d", window_flits)) window_flits = 2000;
    power_up();
    configure(1'b0);
    for (int s = 0; s < 4; s++) begin
      mixed_variants(s);
      link_ready(s, 2, 85);
    end
    fork
      traffic(0, count, 0, 10, 10, 3);
      traffic(1, count, 0, 10, 10, 3);
      traffic(2, count, 0, 10, 10, 3);
      traffic(3, count, 0, 10, 10, 3);
    join
    for (int p = 0; p < 4; p++) begin
      link_ready(p, 1, 100);
    end
    settle();
    check_counters();

    fork
      begin
        measure_drain(0, next_seq[0], 110, drain);
        next_seq[0] += 174;
      end
      traffic(1, 120, 0, 5, 5, 0);
      traffic(2, 120, 0, 5, 5, 0);
      traffic(3, 120, 0, 5, 5, 0);
    join
    line_rate_window(window_flits);
    $display("FIGURE cclk_per_flit %0.2f", drain);
    $display("FIGURE lanes 16");
  endtask

  // Run: back-to-back flits, out-of-order replays and idles, random ack_ready
  task automatic run_replay();
    int count;
    if (!$value$plusargs("flits=%d", count)) count = 200;
    power_up();
    configure(1'b0);
    for (int s = 0; s < 4; s++) begin
      for (int n = 0; n < 1024; n++) begin
        variant_of[s][n] = $urandom_range(3) == 0 ? 0 : 2;
      end
      link_ready(s, 2, 60);
    end
    fork
      traffic(0, count, 0, 25, 20, 5);
      traffic(1, count, 0, 25, 20, 5);
      traffic(2, count, 1, 25, 20, 5);
      traffic(3, count, 0, 25, 20, 5);
    join
    for (int p = 0; p < 4; p++) begin
      link_ready(p, 1, 100);
    end
    settle();
    check_counters();
  endtask

  // Checks that a port's requests since the last call hold a NAK of seq and no ACK at or past seq
  task automatic expect_refused(input int p, input int seq);
    logic [11:0] request;
    bit nak_seen;
    nak_seen = 0;
    while (link_requests(p) > 0) begin
      request = link_pop(p);
      if (request[11:10] == KIND_NAK && int'(request[9:0]) == seq % 1024) begin
        nak_seen = 1;
      end
      if (request[11:10] == KIND_ACK && distance(seq % 1024, int'(request[9:0])) < 512) begin
        fail($sformatf("port %0d: ACK of %0d for flit %0d, which was refused", p, request[9:0], seq));
      end
    end
    if (!nak_seen) begin
      fail($sformatf("port %0d: no NAK of %0d after its slot was freed by a bad flit", p, seq));
    end
  endtask

  // Busy-slot cases on one port
  task automatic busy_slot_cases(input int p);
    logic [2047:0] alias_flit;
    int e;
    traffic(p, 70, 0, 0, 0, 0);
    e = 70;
    for (int round = 0; round < 4; round++) begin
      // corrupted sequence number aimed at a slot with a CRC pending
      alias_flit = flit_of(p, e + 1);
      alias_flit[8 * 237 +: 8] = 8'(e);
      alias_flit[8 * 238 +: 2] = 2'(e >> 8);
      link_send(p, flit_of(p, e), FAULT_NONE, 0, 0);
      link_send(p, alias_flit, FAULT_NONE, 0, 0);
      link_idle(p, 2 + round);
      link_send(p, flit_of(p, e + 1), FAULT_NONE, 0, 0);
      link_idle(p, 1);
      recover(p, e + 1);
      expect_range(p, e, 2);

      // replay of s-64 right after s, with ack_ready low
      link_ready(p, 0, 0);
      link_send(p, flit_of(p, e + 2), FAULT_NONE, 0, 0);
      link_send(p, flit_of(p, e + 2 - 64), FAULT_NONE, 0, 0);
      link_idle(p, 30);
      link_ready(p, 1, 100);
      recover(p, e + 2);
      expect_range(p, e + 2, 1);

      // good flit refused behind a bad one in its slot
      link_quiet(p, 20);
      while (link_requests(p) > 0) begin
        void'(link_pop(p));
      end
      link_send(p, flit_of(p, e + 3), FAULT_CRC, 0, 0);
      link_send(p, flit_of(p, e + 3), FAULT_NONE, 0, 0);
      link_idle(p, 1);
      link_quiet(p, 40);
      expect_refused(p, e + 3);
      if (link_last_ack(p) != (e + 2) % 1024) begin
        fail($sformatf("port %0d: last ACK %0d after a refused flit %0d", p, link_last_ack(p), e + 3));
      end
      link_send(p, flit_of(p, e + 3), FAULT_NONE, 0, 0);
      link_idle(p, 1);
      recover(p, e + 3);
      expect_range(p, e + 3, 1);
      e += 4;
    end
    next_seq[p] = e;
  endtask

  // Run: busy slots
  task automatic run_busy_slot();
    power_up();
    configure(1'b0);
    for (int s = 0; s < 4; s++) begin
      all_variants(s, 1);
      for (int n = 0; n < 60; n++) begin
        variant_of[s][n] = 2;
      end
    end
    fork
      busy_slot_cases(0);
      busy_slot_cases(1);
      busy_slot_cases(2);
      busy_slot_cases(3);
    join
    settle();
    check_counters();
  endtask

  // Run: every flit of every site fails at line rate, then LOG_DATA reads
  // while seq_clear repeats
  task automatic run_all_fail();
    real drain;
    power_up();
    configure(1'b0);
    for (int s = 0; s < 4; s++) begin
      all_variants(s, 1);
    end
    fork
      begin
        traffic(0, 32, 0, 0, 0, 0);
        measure_drain(0, 32, 110, drain);
      end
      traffic(1, 200, 0, 0, 0, 0);
      traffic(2, 200, 0, 0, 0, 0);
      traffic(3, 200, 0, 0, 0, 0);
    join
    settle();
    check_counters();
    check_equal("LOG_COUNT", log_checked, 256);

    // port 0 goes on after the flits of the drain measurement
    next_seq[0] = 32 + 64 + 110;
    log_read_clears(216, 1000);
    log_read_clears(137, 1000);
    $display("FIGURE cclk_per_flit %0.2f", drain);
  endtask

  // Worst case from reg_req rising to reg_ack rising: five rclk cycles and
  // six hclk cycles, each side's synchronizer phase included. A LOG_DATA read
  // takes five hclk cycles more, through the log's read stages.
  function automatic real read_limit_ns(input logic [15:0] addr);
    real hclk_ns;
    hclk_ns = 2.0 * real'(cclk_high_ps + cclk_low_ps) / 1000.0;
    return 5.0 * rclk_ns + (addr == REG_LOG_DATA ? 11.0 : 6.0) * hclk_ns;
  endfunction

  // A read held to read_limit_ns; latency_ns is -1 when no acknowledge came
  task automatic timed_read(input string what, input logic [15:0] addr, output logic [31:0] data,
                            output real latency_ns);
    realtime start;
    real limit_ns;
    limit_ns = read_limit_ns(addr);
    fork
      reg_read_word(addr, data);
      begin
        @(posedge reg_req);
        start = $realtime;
        #(limit_ns * 1ns);
        if (reg_ack_rise < start) begin
          fail($sformatf("%s: no reg_ack within %0.2f ns of reg_req", what, limit_ns));
        end
      end
    join
    latency_ns = reg_ack_rise >= start ? (reg_ack_rise - start) / 1ns : -1.0;
  endtask

  // LOG_DATA reads while every site fails at line rate and seq_clear comes
  // every period hclk cycles. A clear empties the log, so with a period under
  // 256 the log never fills and takes an offered record in every cycle that
  // the arbiter grants one. Each read must be answered within its bound while
  // all four ports still send.
  task automatic log_read_clears(input int period, input int count);
    logic [31:0] data;
    logic [31:0] first_address;
    real latency;
    real fastest_ns;
    real log_fastest;
    real log_slowest;
    real other_fastest;
    real other_slowest;
    realtime sending_until;
    bit sent;
    int reads;
    reads = 8;

    // latency with no traffic
    settle();
    timed_read("LOG_DATA read with no traffic", REG_LOG_DATA, data, latency);
    $display("log_read_clears: LOG_DATA read with no traffic took %0.1f ns", latency);
    timed_read("STATUS read with no traffic", REG_STATUS, data, latency);
    $display("log_read_clears: STATUS read with no traffic took %0.1f ns", latency);

    for (int s = 0; s < 4; s++) begin
      all_variants(s, 1);
    end
    fastest_ns = rxclk_ns[0];
    for (int p = 1; p < 4; p++) begin
      if (rxclk_ns[p] < fastest_ns) begin
        fastest_ns = rxclk_ns[p];
      end
    end
    sending_until = $realtime + 2.0 * fastest_ns * count * 1ns;
    sent = 0;
    log_fastest = 1.0e9;
    log_slowest = 0.0;
    other_fastest = 1.0e9;
    other_slowest = 0.0;
    fork
      begin
        fork
          traffic(0, count, 0, 0, 0, 0);
          traffic(1, count, 0, 0, 0, 0);
          traffic(2, count, 0, 0, 0, 0);
          traffic(3, count, 0, 0, 0, 0);
        join
        sent = 1;
      end

      // clears
      while (!sent) begin
        @(posedge seq_hclk);
        seq_clear <= 1'b1;
        @(posedge seq_hclk);
        seq_clear <= 1'b0;
        repeat (period - 2) @(posedge seq_hclk);
      end

      // reads, from a random point of the third clear period
      begin
        repeat (2 * period + $urandom_range(period - 1)) @(posedge seq_hclk);
        first_address = 32'($urandom_range(2047));
        reg_write_word(REG_LOG_ADDR, first_address);
        timed_read("STATUS read in traffic", REG_STATUS, data, latency);
        if (data[8]) begin
          fail($sformatf("log full before the LOG_DATA reads, with a clear every %0d hclk cycles", period));
        end
        other_fastest = latency;
        other_slowest = latency;
        for (int k = 0; k < reads; k++) begin
          timed_read($sformatf("LOG_DATA read %0d in traffic", k), REG_LOG_DATA, data, latency);
          if (latency >= 0.0 && reg_ack_rise >= sending_until) begin
            fail($sformatf("LOG_DATA read %0d answered at %0t, after the traffic ended at %0t", k, reg_ack_rise,
                           sending_until));
          end
          log_fastest = latency < log_fastest ? latency : log_fastest;
          log_slowest = latency > log_slowest ? latency : log_slowest;
        end
        timed_read("LOG_ADDR read in traffic", REG_LOG_ADDR, data, latency);
        check_equal($sformatf("LOG_ADDR after %0d LOG_DATA reads", reads), data, (first_address + reads) % 2048);
        other_fastest = latency < other_fastest ? latency : other_fastest;
        other_slowest = latency > other_slowest ? latency : other_slowest;
        timed_read("LOG_COUNT read in traffic", REG_LOG_COUNT, data, latency);
        if (data > period) begin
          fail($sformatf("LOG_COUNT %0d after the LOG_DATA reads, with a clear every %0d hclk cycles", data,
                         period));
        end
        other_fastest = latency < other_fastest ? latency : other_fastest;
        other_slowest = latency > other_slowest ? latency : other_slowest;
        if (reg_ack_rise >= sending_until) begin
          fail($sformatf("reads in traffic ended at %0t, after the traffic at %0t", reg_ack_rise, sending_until));
        end
      end
    join
    $display("log_read_clears: clears every %0d hclk, LOG_DATA reads in traffic took %0.1f to %0.1f ns (bound %0.2f)",
             period, log_fastest, log_slowest, read_limit_ns(REG_LOG_DATA));
    $display("log_read_clears: clears every %0d hclk, other reads in traffic took %0.1f to %0.1f ns (bound %0.2f)",
             period, other_fastest, other_slowest, read_limit_ns(REG_STATUS));
    settle();
    clear_counters();
    check_counters();
  endtask

  // Run: LOG_DATA reads under repeated clears alone
  task automatic run_log_read_clears();
    int period;
    int count;
    if (!$value$plusargs("clear_period=%d", period)) period = 216;
    if (!$value$plusargs("flits=%d", count)) count = 1000;
    power_up();
    configure(1'b0);
    log_read_clears(period, count);
  endtask

  // Both beats of the next flit without rx_start, while no flit is open.
  // Both are discarded, so the script's next check finds no request.
  task automatic stray_flit(input int p);
    logic [2047:0] flit;
    flit = flit_of(p, link_last_ack(p) + 1);
    link_stray(p, flit[1023:0]);
    link_stray(p, flit[2047:1024]);
    link_idle(p, 40);
  endtask

  // A NAK waiting behind a presented ACK keeps its number when E moves
  task automatic held_nak(input int p);
    logic [11:0] wanted [3];
    int e;
    e = (link_last_ack(p) + 1) % 1024;
    link_quiet(p, 20);
    while (link_requests(p) > 0) begin
      fail($sformatf("port %0d: request %h left over before the held NAK case", p, link_pop(p)));
    end
    link_ready(p, 0, 0);
    link_idle(p, 4);
    link_send(p, flit_of(p, e), FAULT_NONE, 0, 0);
    link_idle(p, 40);
    link_send(p, flit_of(p, e + 2), FAULT_NONE, 0, 0);
    link_idle(p, 40);
    link_send(p, flit_of(p, e + 1), FAULT_NONE, 0, 0);
    link_idle(p, 40);
    link_ready(p, 1, 100);
    link_quiet(p, 20);
    wanted[0] = {KIND_ACK, 10'(e)};
    wanted[1] = {KIND_NAK, 10'(e + 1)};
    wanted[2] = {KIND_ACK, 10'(e + 2)};
    for (int k = 0; k < 3; k++) begin
      if (link_requests(p) == 0) begin
        fail($sformatf("port %0d: held NAK case request %0d missing, expected %h", p, k, wanted[k]));
        break;
      end
      check_equal($sformatf("port %0d held NAK case request %0d", p, k), link_pop(p), wanted[k]);
    end
    while (link_requests(p) > 0) begin
      fail($sformatf("port %0d: extra request %h in the held NAK case", p, link_pop(p)));
    end
    expect_range(p, e, 3);
  endtask

  // Requests taken since the last call must be exactly wanted
  task automatic expect_requests(input int p, input string what, input logic [11:0] wanted, output bit matched);
    logic [11:0] request;
    matched = 1;
    if (link_requests(p) == 0) begin
      fail($sformatf("port %0d %s: no request, expected %h", p, what, wanted));
      matched = 0;
    end
    while (link_requests(p) > 0) begin
      request = link_pop(p);
      if (request != wanted) begin
        fail($sformatf("port %0d %s: request %h, expected %h", p, what, request, wanted));
        matched = 0;
      end
    end
  endtask

  // E runs across the slot wrap
  //
  // Flit e sits in slot 63 and is held back while e+1 .. e+length fill slots
  // 0 to length-1. Its arrival must move E past the whole run in one step, so
  // that the ACK names e+length, and the run ends in slot length. Port p takes
  // the lengths 1+p, 5+p, 9+p and so on, so the four ports together end a
  // wrapped run in every slot from 1 to 63. Between rounds, in-order flits
  // bring E back to a number in slot 63.
  task automatic wrapped_runs(input int p);
    int e;
    int fill;
    bit matched;
    all_variants(p, 2);
    link_quiet(p, 20);
    while (link_requests(p) > 0) begin
      void'(link_pop(p));
    end
    e = (link_last_ack(p) + 1) % 1024;
    fill = (63 - e % 64 + 64) % 64;

    for (int length = 1 + p; length < 64; length += 4) begin
      // in-order flits up to slot 63
      for (int k = 0; k < fill; k++) begin
        link_send(p, flit_of(p, e + k), FAULT_NONE, 0, 0);
      end
      if (fill > 0) begin
        link_idle(p, 1);
        recover(p, e + fill - 1);
        expect_range(p, e, fill);
        e = (e + fill) % 1024;
      end
      link_quiet(p, 20);
      while (link_requests(p) > 0) begin
        void'(link_pop(p));
      end

      // the run, then the flit that joins it to E
      for (int k = 1; k <= length; k++) begin
        link_send(p, flit_of(p, e + k), FAULT_NONE, 0, 0);
      end
      link_idle(p, 1);
      link_quiet(p, 20);
      expect_requests(p, $sformatf("run of %0d after %0d", length, e), {KIND_NAK, 10'(e)}, matched);
      link_send(p, flit_of(p, e), FAULT_NONE, 0, 0);
      link_idle(p, 1);
      link_quiet(p, 20);
      expect_requests(p, $sformatf("flit %0d ahead of a run of %0d", e, length), {KIND_ACK, 10'(e + length)}, matched);

      // Stop after a wrong request, since E then no longer follows the bench's numbering
      if (!matched) begin
        return;
      end
      expect_range(p, e, length + 1);
      e = (e + length + 1) % 1024;
      fill = 63 - length;
    end
  endtask

  // Script of the ACK and NAK rules, run on one port
  task automatic run_script(input int p);
    logic [31:0] word;
    logic [11:0] wanted [$];
    logic [11:0] request;
    int pc;
    int op;
    int seq;
    int previous;
    bit ready;
    bit burst;
    int compared;
    pc = 0;
    ready = 1;
    burst = 0;
    compared = 0;
    forever begin
      word = script[pc];
      pc++;
      op = int'(word[31:28]);
      case (op)
        1: begin
          seq = int'(word[9:0]);
          link_send(p, word[10] ? idle_flit(p, seq) : flit_of(p, seq), int'(word[13:12]), word[14], 0);
          if (word[13:12] != 2'(FAULT_TRUNCATED)) begin
            link_idle(p, 40);
          end
        end
        2: begin
          ready = word[0];
          link_ready(p, ready ? 1 : 0, 0);
          link_idle(p, 40);
        end
        3: wanted.push_back(word[11:0]);
        4: begin
          link_quiet(p, 20);
          if (burst) begin
            previous = -1;
            while (link_requests(p) > 0) begin
              request = link_pop(p);
              if (request[11:10] != KIND_ACK || (previous >= 0 && distance(previous, int'(request[9:0])) >= 512)) begin
                fail($sformatf("port %0d script word %0d: burst gave %h after ACK %0d", p, pc, request, previous));
              end
              previous = int'(request[9:0]);
            end
            if (previous != int'(wanted[0][9:0])) begin
              fail($sformatf("port %0d script word %0d: burst ended with ACK %0d, expected %0d", p, pc, previous, wanted[0][9:0]));
            end
          end else begin
            for (int k = 0; k < wanted.size(); k++) begin
              if (link_requests(p) == 0) begin
                fail($sformatf("port %0d script word %0d: request %0d missing, expected %h", p, pc, k, wanted[k]));
                break;
              end
              request = link_pop(p);
              if (request != wanted[k]) begin
                fail($sformatf("port %0d script word %0d: request %0d is %h, expected %h", p, pc, k, request, wanted[k]));
              end
            end
            while (link_requests(p) > 0) begin
              fail($sformatf("port %0d script word %0d: extra request %h", p, pc, link_pop(p)));
            end
          end
          wanted.delete();
          burst = 0;
        end
        5: begin
          stray_flit(p);
          link_stray(p, {32{$urandom}});
          link_idle(p, 40);
        end
        6: check_equal($sformatf("port %0d compared flits in the script", p), compared, int'(word[15:0]));
        7: begin
          expect_compare(p, int'(word[9:0]));
          compared++;
        end
        8: begin
          for (int n = int'(word[19:10]); n <= int'(word[9:0]); n++) begin
            link_send(p, flit_of(p, n), FAULT_NONE, 0, 0);
          end
          link_idle(p, 40);
          burst = 1;
        end
        default: break;
      endcase
    end
  endtask

  // Run: ACK and NAK rules
  task automatic run_acknak();
    power_up();
    configure(1'b0);
    for (int s = 0; s < 4; s++) begin
      for (int n = 0; n < 1024; n++) begin
        variant_of[s][n] = n < 64 ? 0 : 2;
      end
    end
    fork
      begin run_script(0); held_nak(0); wrapped_runs(0); end
      begin run_script(1); held_nak(1); wrapped_runs(1); end
      begin run_script(2); held_nak(2); wrapped_runs(2); end
      begin run_script(3); held_nak(3); wrapped_runs(3); end
    join
    settle();
    check_counters();
  endtask

  // Run: register map and collisions at the register port
  task automatic run_registers();
    logic [31:0] data;
    logic [255:0] saved [16];
    logic [255:0] record;
    power_up();

    // values after reset
    reg_expect("ID", REG_ID, ID_VALUE);
    reg_expect("SITE_ENABLE after reset", REG_SITE_ENABLE, 0);
    reg_expect("STATUS after reset", REG_STATUS, 0);
    reg_expect("LOG_COUNT after reset", REG_LOG_COUNT, 0);
    reg_expect("PAT_ADDR after reset", REG_PAT_ADDR, 0);
    reg_expect("LOG_ADDR after reset", REG_LOG_ADDR, 0);
    for (int s = 0; s < 4; s++) begin
      reg_expect("OFFSET after reset", REG_OFFSET + 16'(4 * s), 0);
      reg_expect("FLITS after reset", REG_FLITS + 16'(4 * s), 0);
      reg_expect("FAILS after reset", REG_FAILS + 16'(4 * s), 0);
      reg_expect("LOST after reset", REG_LOST + 16'(4 * s), 0);
    end

    // field widths, read-only and unmapped addresses
    reg_write_word(REG_SITE_ENABLE, 32'hFFFF_FFFF);
    reg_expect("SITE_ENABLE width", REG_SITE_ENABLE, 32'h0000_000F);
    reg_write_word(REG_SITE_ENABLE, 32'h0);
    reg_write_word(REG_OFFSET + 16'd8, 32'hFFFF_FFFF);
    reg_expect("OFFSET2 width", REG_OFFSET + 16'd8, 32'h0000_003F);
    reg_write_word(REG_PAT_ADDR, 32'hFFF0_FFFF);
    reg_expect("PAT_ADDR width", REG_PAT_ADDR, 32'h0000_0FFF);
    reg_write_word(REG_LOG_ADDR, 32'hFFFF_FFFF);
    reg_expect("LOG_ADDR width", REG_LOG_ADDR, 32'h0000_07FF);
    reg_write_word(REG_ID, 32'h0);
    reg_expect("ID after a write", REG_ID, ID_VALUE);
    reg_write_word(REG_FLITS, 32'h1234);
    reg_expect("FLITS0 after a write", REG_FLITS, 0);
    reg_write_word(REG_LOG_COUNT, 32'h7);
    reg_expect("LOG_COUNT after a write", REG_LOG_COUNT, 0);
    reg_write_word(16'h0060, 32'hFFFF_FFFF);
    reg_expect("unmapped 0x0060", 16'h0060, 0);
    reg_expect("unmapped 0x0054", 16'h0054, 0);
    reg_expect("unmapped 0x00FC", 16'h00FC, 0);
    reg_expect("unmapped 0x0110", 16'h0110, 0);
    reg_expect("unmapped 0xFFFC", 16'hFFFC, 0);
    reg_expect("CLEAR reads zero", REG_CLEAR, 0);
    reg_expect("PAT_DATA reads zero", REG_PAT_DATA, 0);
    reg_expect("address bits 1:0 ignored", 16'h0003, ID_VALUE);
    reg_write_word(16'h0016, 32'h15);
    reg_expect("OFFSET1 by an unaligned address", REG_OFFSET + 16'd4, 32'h15);

    // PAT_ADDR and LOG_ADDR advance and wrap
    reg_write_word(REG_PAT_ADDR, {12'd0, 4'd0, 4'd0, 6'd5, 6'd62});
    for (int k = 0; k < 3; k++) begin
      reg_write_word(REG_PAT_DATA, 32'hDEAD_0000 + k);
    end
    reg_expect("PAT_ADDR after three words", REG_PAT_ADDR, {12'd0, 4'd0, 4'd0, 6'd6, 6'd1});
    reg_write_word(REG_PAT_ADDR, {12'd0, 4'd0, 4'd0, 6'd63, 6'd63});
    reg_write_word(REG_PAT_DATA, 32'h0);
    reg_expect("PAT_ADDR wraps at the last row", REG_PAT_ADDR, 32'h0);
    reg_write_word(REG_LOG_ADDR, 32'd2046);
    for (int k = 0; k < 3; k++) begin
      reg_read_word(REG_LOG_DATA, data);
    end
    reg_expect("LOG_ADDR wraps at 2,048", REG_LOG_ADDR, 32'd1);

    configure(1'b0);
    for (int s = 0; s < 4; s++) begin
      all_variants(s, 1);
    end

    // 16 records of site 0 alone, then read them while other sites log
    traffic(0, 16, 2, 0, 0, 0);
    settle();
    check_counters();
    for (int r = 0; r < 16; r++) begin
      read_record(r, saved[r]);
    end
    fork
      begin
        traffic(1, 40, 0, 0, 0, 0);
        traffic(2, 40, 0, 0, 0, 0);
      end
      traffic(3, 40, 0, 0, 0, 0);
      for (int r = 0; r < 16; r++) begin
        read_record(r, record);
        if (record != saved[r]) begin
          fail($sformatf("log record %0d changed while other records were written", r));
        end
        reg_read_word(REG_LOG_COUNT, data);
      end
    join
    settle();
    check_counters();

    // disabled site, then seq_run low
    set_site_enable(4'b1011);
    traffic(2, 100, 0, 0, 0, 0);
    @(posedge seq_hclk);
    seq_run <= 1'b0;
    #20;
    traffic(3, 20, 0, 0, 0, 0);
    settle();
    @(posedge seq_hclk);
    seq_run <= 1'b1;
    set_site_enable(4'hF);
    settle();
    check_counters();

    // offset of site 1 moved, so clean flits fail against other rows
    set_offset(1, 5);
    all_variants(1, 2);
    traffic(1, 30, 0, 0, 0, 0);
    settle();
    check_counters();
    set_offset(1, STANDARD_OFFSETS[1]);

    load_while_comparing();
    rewrite_while_comparing();
    clear_during_traffic();

    // seq_clear and CLEAR together
    for (int k = 0; k < 6; k++) begin
      fork
        reg_write_word(REG_CLEAR, 32'd1);
        begin
          #(rclk_ns * 2.0 + 1.4 * k);
          @(posedge seq_hclk);
          seq_clear <= 1'b1;
          @(posedge seq_hclk);
          seq_clear <= 1'b0;
        end
      join
      #50;
      expect_clear();
      check_counters();
    end
    traffic(0, 20, 0, 0, 0, 0);
    settle();
    check_counters();
  endtask

  // Rows 0 to 7 of site 0 get new bytes in their live part while flits that
  // use them are compared. Every flit passes against the old rows, so each
  // record must show a new part seen whole.
  task automatic load_while_comparing();
    logic [2047:0] new_rows [8];
    logic [31:0] data;
    logic [31:0] log_before;
    logic [255:0] record;
    int count;
    int fails;
    int row_index;
    int part;
    count = 320;
    all_variants(0, 2);
    for (int r = 0; r < 8; r++) begin
      new_rows[r] = pattern[r];
      part = r % 7;
      for (int i = 32 * part; i < 32 * part + 32 && i < 236; i += 3) begin
        new_rows[r][8 * i +: 8] = ~new_rows[r][8 * i +: 8];
      end
    end
    settle();
    check_counters();
    reg_read_word(REG_LOG_COUNT, log_before);
    fork
      stream(0, next_seq[0], count, 14, 0, 0, 0);
      for (int r = 0; r < 8; r++) begin
        part = r % 7;
        reg_write_word(REG_PAT_ADDR, {12'd0, 4'b0001, 4'd0, 6'(r), 6'(8 * part)});
        for (int w = 0; w < 8; w++) begin
          reg_write_word(REG_PAT_DATA, new_rows[r][256 * part + 32 * w +: 32]);
        end
      end
    join
    settle();

    reg_read_word(REG_FLITS, data);
    check_equal("FLITS0 during the load", data - exp_flits[0], count);
    reg_read_word(REG_FAILS, data);
    fails = int'(data) - exp_fails[0];
    reg_read_word(REG_LOG_COUNT, data);
    check_equal("records logged during the load", data - log_before, fails);
    for (int r = int'(log_before); r < int'(data); r++) begin
      read_record(r, record);
      row_index = int'(record[251:246]);
      if (row_index >= 8 || record[253:252] != 2'd0) begin
        fail($sformatf("record %0d of row %0d site %0d during the load", r, row_index, record[253:252]));
        continue;
      end
      if (record[235:0] != compare(flit_of(0, int'(record[245:236])), new_rows[row_index])) begin
        fail($sformatf("record %0d of flit %0d: the new part was not seen whole", r, record[245:236]));
      end
    end
    for (int r = 0; r < 8; r++) begin
      dut_pattern[0][r] = new_rows[r];
    end
    next_seq[0] = (next_seq[0] + count) % 1024;
    exp_flits[0] += count;
    exp_fails[0] += fails;
    logged[0] += fails;
    log_checked = int'(data);

    // from now on every compare uses the new rows
    traffic(0, 128, 0, 0, 0, 0);
    settle();
    check_counters();
  endtask

  // Part 7 of rows 8 to 23 is written again, with the bytes it holds, into
  // every site while each port compares clean flits at line rate. A compare
  // then starts every third cclk cycle, so most of the writes meet a compare
  // read of another row, and no flit may fail.
  task automatic rewrite_while_comparing();
    realtime start;
    int flits_before;
    bit loaded;
    loaded = 0;
    for (int s = 0; s < 4; s++) begin
      all_variants(s, 2);
    end
    flits_before = exp_flits[0] + exp_flits[1] + exp_flits[2] + exp_flits[3];
    start = $realtime;
    fork
      while (!loaded) traffic(0, 64, 0, 0, 0, 0);
      while (!loaded) traffic(1, 64, 0, 0, 0, 0);
      while (!loaded) traffic(2, 64, 0, 0, 0, 0);
      while (!loaded) traffic(3, 64, 0, 0, 0, 0);
      begin
        for (int r = 8; r < 24; r++) begin
          reg_write_word(REG_PAT_ADDR, {12'd0, 4'hF, 4'd0, 6'(r), 6'd56});
          for (int w = 0; w < 8; w++) begin
            reg_write_word(REG_PAT_DATA, pattern[r][1792 + 32 * w +: 32]);
          end
        end
        loaded = 1;
      end
    join
    $display("pattern rewrite: 16 parts in %0.0f ns, %0d flits compared", ($realtime - start) / 1ns,
             exp_flits[0] + exp_flits[1] + exp_flits[2] + exp_flits[3] - flits_before);
    settle();
    check_counters();
  endtask

  // CLEAR lands while every site fails at line rate. The flits counted after
  // it are the last FLITS ones of each stream; records of flits counted just
  // before it may still reach the log after it.
  task automatic clear_during_traffic();
    logic [31:0] flits [4];
    logic [31:0] fails;
    logic [31:0] lost;
    logic [31:0] count;
    logic [255:0] record;
    int first [4];
    int site;
    int seq;
    int last_seen [4];
    int logged_after [4];
    int early [4];
    for (int s = 0; s < 4; s++) begin
      all_variants(s, 1);
      first[s] = next_seq[s];
      last_seen[s] = -1;
      logged_after[s] = 0;
      early[s] = 0;
    end
    fork
      stream(0, first[0], 60, 0, 0, 0, 0);
      stream(1, first[1], 60, 0, 0, 0, 0);
      stream(2, first[2], 60, 0, 0, 0, 0);
      stream(3, first[3], 60, 0, 0, 0, 0);
      begin
        #40;
        reg_write_word(REG_CLEAR, 32'd1);
      end
    join
    settle();
    for (int s = 0; s < 4; s++) begin
      next_seq[s] = (first[s] + 60) % 1024;
      reg_read_word(REG_FLITS + 16'(4 * s), flits[s]);
      reg_read_word(REG_FAILS + 16'(4 * s), fails);
      if (flits[s] > 60) begin
        fail($sformatf("FLITS%0d is %0d after a clear during 60 flits", s, flits[s]));
      end
      check_equal($sformatf("FAILS%0d after a clear in traffic", s), fails, flits[s]);
    end
    reg_read_word(REG_LOG_COUNT, count);
    if (count > 0) begin
      reg_write_word(REG_LOG_ADDR, 0);
    end
    for (int r = 0; r < int'(count); r++) begin
      for (int w = 0; w < 8; w++) begin
        logic [31:0] word;
        reg_read_word(REG_LOG_DATA, word);
        record[32 * w +: 32] = word;
      end
      site = int'(record[253:252]);
      seq = int'(record[245:236]);
      if (distance(first[site], seq) < 60 - int'(flits[site])) begin
        early[site]++;
      end
      if (distance(first[site], seq) >= 60 || early[site] > 6
          || (last_seen[site] >= 0 && distance(last_seen[site], seq) >= 60)
          || record != record_of(site, seq)) begin
        fail($sformatf("log record %0d after a clear in traffic: %h, expected %h (FLITS%0d %0d, first %0d)", r, record,
                       record_of(site, seq), site, flits[site], first[site]));
      end
      last_seen[site] = seq;
      logged_after[site]++;
    end
    for (int s = 0; s < 4; s++) begin
      reg_read_word(REG_LOST + 16'(4 * s), lost);
      if (lost + logged_after[s] + 6 < flits[s] || lost + logged_after[s] > flits[s] + 6) begin
        fail($sformatf("site %0d: %0d lost and %0d logged records for %0d failing flits after a clear", s, lost,
                       logged_after[s], flits[s]));
      end
    end
    clear_counters();
    check_counters();
  endtask

  // Run: each reset alone in mid-traffic, and an access right after it
  task automatic run_reset_each();
    logic [31:0] data;
    power_up();
    configure(1'b0);
    for (int s = 0; s < 4; s++) begin
      mixed_variants(s);
    end
    fork
      traffic(0, 40, 0, 5, 5, 0);
      traffic(1, 40, 0, 5, 5, 0);
      traffic(2, 40, 0, 5, 5, 0);
      traffic(3, 40, 0, 5, 5, 0);
    join
    settle();
    check_counters();

    // a link reset: the other ports and the counters carry on
    link_reset_in_traffic(1, 16.0);
    settle();
    check_counters();

    // the register port reset, with a read in flight
    fork
      traffic(0, 100, 0, 5, 5, 0);
      traffic(1, 100, 0, 5, 5, 0);
      traffic(2, 100, 0, 5, 5, 0);
      traffic(3, 100, 0, 5, 5, 0);
      begin
        #30;
        fork
          u_host.read(REG_FLITS, data);
          begin
            #(rclk_ns * 1.5);
            register_reset(100.0);
          end
        join
      end
    join
    settle();
    check_counters();

    // the core reset: every port restarts, the registers and the log are cleared
    core_reset_in_traffic(120.0);
    traffic(0, 60, 0, 5, 5, 2);
    traffic(1, 60, 0, 5, 5, 2);
    traffic(2, 60, 0, 5, 5, 2);
    traffic(3, 60, 0, 5, 5, 2);
    settle();
    check_counters();
  endtask

  // rx<p>_rst_n low for length ns while every port streams; a flit goes out
  // in the first cycle after it, and numbering restarts at 0
  task automatic link_reset_in_traffic(input int p, input real length);
    int old_first;
    int old_next;
    int counted;
    logic [31:0] flits_before;
    logic [31:0] flits_after;
    logic [11:0] request;
    old_first = next_seq[p];
    fork
      if (p != 0) traffic(0, 150, 0, 10, 10, 2);
      if (p != 1) traffic(1, 150, 0, 10, 10, 2);
      if (p != 2) traffic(2, 150, 0, 10, 10, 2);
      if (p != 3) traffic(3, 150, 0, 10, 10, 2);
      stream(p, old_first, 150, 0, 10, 10, 2);
      begin
        #80;
        abort_stream[p] = 1;
        rx_rst_n[p] = 0;
        #(length);
        rx_rst_n[p] = 1;
      end
    join
    restart_numbering(p);
    link_send(p, flit_of(p, 0), FAULT_NONE, 0, 0);
    link_idle(p, 60);
    while (link_requests(p) > 0) begin
      request = link_pop(p);
      if (request != {KIND_ACK, 10'd0}) begin
        fail($sformatf("port %0d: request %h after its first flit since reset", p, request));
      end
    end

    // old numbering is out of window now
    link_send(p, flit_of(p, 400), FAULT_NONE, 0, 0);
    link_send(p, flit_of(p, 401), FAULT_NONE, 0, 0);
    link_idle(p, 60);
    if (link_requests(p) > 0) begin
      fail($sformatf("port %0d: request %h for a flit of the old numbering", p, link_pop(p)));
    end

    // flits compared before the reset are a prefix of the old stream
    settle();
    reg_read_word(REG_FLITS + 16'(4 * p), flits_after);
    counted = int'(flits_after) - exp_flits[p] - (link_last_ack(p) == 0 ? 1 : 0);
    if (counted < 0 || counted > 150) begin
      fail($sformatf("port %0d: %0d flits counted from the stream cut by its reset", p, counted));
      counted = 0;
    end
    expect_range(p, old_first, counted);
    note_dropped(p);
    if (link_last_ack(p) == 0) begin
      expect_compare(p, 0);
    end
    next_seq[p] = link_last_ack(p) == 0 ? 1 : 0;
    traffic(p, 50, 0, 5, 5, 0);
  endtask

  // Records that a link reset may have dropped from the site's record FIFO
  task automatic note_dropped(input int s);
    logic [31:0] lost;
    int missing;
    check_log();
    reg_read_word(REG_LOST + 16'(4 * s), lost);
    missing = exp_fails[s] - logged[s] - dropped[s] - int'(lost);
    if (missing < 0 || missing > 6) begin
      fail($sformatf("site %0d: %0d records unaccounted for after its link reset", s, missing));
    end else begin
      dropped[s] += missing;
    end
    while (exp_records[s].size() > 0) begin
      void'(exp_records[s].pop_front());
    end
  endtask

  // rclk_rst_n low for length ns; a read is issued in the first cycle after
  task automatic register_reset(input real length);
    logic [31:0] data;
    u_host.aborted = 1;
    rclk_rst_n = 0;
    #(length);
    u_host.aborted = 0;
    @(negedge rclk);
    rclk_rst_n = 1;
    u_host.read(REG_ID, data);
    check_equal("ID read in the first cycle after the register reset", data, ID_VALUE);
  endtask

  // cclk_rst_n low for length ns in traffic; a register read is issued in the
  // first cycle after it
  task automatic core_reset_in_traffic(input real length);
    logic [31:0] data;
    fork
      traffic(0, 200, 0, 10, 10, 2);
      traffic(1, 200, 0, 10, 10, 2);
      traffic(2, 200, 0, 10, 10, 2);
      traffic(3, 200, 0, 10, 10, 2);
      begin
        #90;
        for (int p = 0; p < 4; p++) begin
          abort_stream[p] = 1;
        end
        cclk_rst_n = 0;
        #(length);
        @(negedge rclk);
        cclk_rst_n = 1;
        u_host.read(REG_ID, data);
        check_equal("ID read in the first cycle after the core reset", data, ID_VALUE);
      end
    join
    after_core_reset();
  endtask

  // Everything on cclk and hclk starts again; the pattern memory keeps its rows
  task automatic after_core_reset();
    expect_clear();
    site_enable = '0;
    for (int s = 0; s < 4; s++) begin
      restart_numbering(s);
      dut_offset[s] = 0;
    end
    settle();
    check_counters();
    reg_expect("SITE_ENABLE after the core reset", REG_SITE_ENABLE, 0);
    for (int s = 0; s < 4; s++) begin
      reg_expect("OFFSET after the core reset", REG_OFFSET + 16'(4 * s), 0);
      set_offset(s, STANDARD_OFFSETS[s]);
    end
    set_site_enable(4'hF);
  endtask

  // Run: minimum reset lengths, alone and together
  task automatic run_reset_min();
    power_up_min();
    configure(1'b0);
    for (int s = 0; s < 4; s++) begin
      mixed_variants(s);
    end
    fork
      traffic(0, 30, 0, 5, 5, 0);
      traffic(1, 30, 0, 5, 5, 0);
      traffic(2, 30, 0, 5, 5, 0);
      traffic(3, 30, 0, 5, 5, 0);
    join
    settle();
    check_counters();

    // each link reset alone, at 16 ns
    for (int p = 0; p < 4; p++) begin
      link_reset_in_traffic(p, 16.0);
      settle();
      check_counters();
    end

    // register port reset alone, at 100 ns
    register_reset(100.0);
    check_counters();

    // core reset alone, at 100 ns
    core_reset_in_traffic(100.0);
    traffic(0, 30, 0, 5, 5, 0);
    settle();
    check_counters();

    // all together, at their minimum lengths
    fork
      traffic(0, 200, 0, 5, 5, 0);
      traffic(1, 200, 0, 5, 5, 0);
      traffic(2, 200, 0, 5, 5, 0);
      traffic(3, 200, 0, 5, 5, 0);
      begin
        #60;
        for (int p = 0; p < 4; p++) begin
          abort_stream[p] = 1;
        end
        u_host.aborted = 1;
        fork
          begin cclk_rst_n = 0; #100; cclk_rst_n = 1; end
          begin rclk_rst_n = 0; #100; rclk_rst_n = 1; end
          begin rx_rst_n[0] = 0; #16; rx_rst_n[0] = 1; end
          begin #7; rx_rst_n[1] = 0; #16; rx_rst_n[1] = 1; end
          begin #41; rx_rst_n[2] = 0; #16; rx_rst_n[2] = 1; end
          begin #84; rx_rst_n[3] = 0; #16; rx_rst_n[3] = 1; end
        join
        u_host.aborted = 0;
      end
    join
    after_core_reset();
    fork
      traffic(0, 40, 0, 5, 5, 0);
      traffic(1, 40, 0, 5, 5, 0);
      traffic(2, 40, 0, 5, 5, 0);
      traffic(3, 40, 0, 5, 5, 0);
    join
    settle();
    check_counters();
  endtask

  // Every reset at its minimum length from time zero
  task automatic power_up_min();
    cclk_rst_n = 0;
    rclk_rst_n = 0;
    rx_rst_n = '0;
    fork
      begin #100; cclk_rst_n = 1; end
      begin #100; rclk_rst_n = 1; end
      begin #16; rx_rst_n = '1; end
    join
    u_host.checking = 1;
    links_checking(1);
    #100;
  endtask

  // Run: a reset started in each cycle of a transfer between clocks
  task automatic run_reset_sweep();
    int steps;
    if (!$value$plusargs("steps=%d", steps)) steps = 24;
    power_up();
    configure(1'b0);
    for (int s = 0; s < 4; s++) begin
      all_variants(s, 1);
    end
    record_transfer_sweep(steps);
    pattern_transfer_sweep(steps / 2);
    register_transfer_sweep(steps / 2);
    fork
      traffic(0, 30, 0, 5, 5, 0);
      traffic(1, 30, 0, 5, 5, 0);
      traffic(2, 30, 0, 5, 5, 0);
      traffic(3, 30, 0, 5, 5, 0);
    join
    settle();
    check_counters();
  endtask

  // rx0_rst_n falls at a later point of a failing flit's path in each step:
  // CRC, notice, drain, compare, record FIFO, log. The log may hold the
  // flit's record or not, and never any other record.
  task automatic record_transfer_sweep(input int steps);
    logic [31:0] fails;
    logic [31:0] lost;
    logic [31:0] count;
    logic [31:0] fails_before;
    logic [31:0] lost_before;
    logic [31:0] count_before;
    logic [255:0] record;
    for (int k = 0; k < steps; k++) begin
      reg_read_word(REG_FAILS, fails_before);
      reg_read_word(REG_LOST, lost_before);
      reg_read_word(REG_LOG_COUNT, count_before);
      link_send(0, flit_of(0, 0), FAULT_NONE, 0, 0);
      #(0.6 + 0.77 * k);
      rx_rst_n[0] = 0;
      #16;
      rx_rst_n[0] = 1;
      settle();
      reg_read_word(REG_FAILS, fails);
      reg_read_word(REG_LOST, lost);
      reg_read_word(REG_LOG_COUNT, count);
      if (fails - fails_before > 1 || count - count_before > fails - fails_before
          || lost - lost_before + count - count_before > fails - fails_before) begin
        fail($sformatf("reset %0.2f ns into a record: FAILS +%0d, LOST +%0d, log +%0d", 0.6 + 0.77 * k,
                       fails - fails_before, lost - lost_before, count - count_before));
      end
      if (count != count_before) begin
        read_record(int'(count_before), record);
        if (record != record_of(0, 0)) begin
          fail($sformatf("reset %0.2f ns into a record: logged %h, expected %h", 0.6 + 0.77 * k, record,
                         record_of(0, 0)));
        end
      end
      exp_flits[0] += fails - fails_before;
      exp_fails[0] += fails - fails_before;
      logged[0] += count - count_before;
      dropped[0] += (fails - fails_before) - (count - count_before) - (lost - lost_before);
      log_checked = int'(count);
      restart_numbering(0);
      link_idle(0, 4);
    end
    check_counters();
  endtask

  // cclk_rst_n falls at a later point of a pattern part's load in each step.
  // The row then holds the whole old part or the whole new one.
  task automatic pattern_transfer_sweep(input int steps);
    logic [2047:0] current;
    logic [2047:0] candidate;
    logic [31:0] count;
    logic [255:0] record;
    logic [255:0] old_record;
    logic [255:0] new_record;
    int part;
    part = 3;
    for (int k = 0; k < steps; k++) begin
      current = dut_pattern[0][3];
      candidate = current;
      for (int i = 32 * part; i < 32 * part + 32; i++) begin
        if ((i + k) % 4 == 0) begin
          candidate[8 * i +: 8] = ~candidate[8 * i +: 8];
        end
      end
      reg_write_word(REG_PAT_ADDR, {12'd0, 4'b0001, 4'd0, 6'd3, 6'(8 * part)});
      for (int w = 0; w < 7; w++) begin
        reg_write_word(REG_PAT_DATA, candidate[256 * part + 32 * w +: 32]);
      end
      fork
        reg_write_word(REG_PAT_DATA, candidate[256 * part + 32 * 7 +: 32]);
        begin
          wait (reg_req);
          #(0.5 + 1.3 * k);
          u_host.aborted = 1;
          cclk_rst_n = 0;
          #100;
          cclk_rst_n = 1;
          u_host.aborted = 0;
        end
      join
      expect_clear();
      site_enable = '0;
      for (int s = 0; s < 4; s++) begin
        restart_numbering(s);
      end
      #150;
      set_offset(0, 0);
      set_site_enable(4'h1);
      all_variants(0, 2);
      stream(0, 0, 4, 0, 0, 0, 0);
      settle();
      dut_offset[0] = 0;
      old_record = record_of(0, 3);
      dut_pattern[0][3] = candidate;
      new_record = record_of(0, 3);
      if (old_record[235:0] == '0) begin
        old_record = '0;
      end
      if (new_record[235:0] == '0) begin
        new_record = '0;
      end
      reg_read_word(REG_LOG_COUNT, count);
      record = '0;
      if (count > 0) begin
        read_record(0, record);
      end
      if (count > 1 || (record != old_record && record != new_record)) begin
        fail($sformatf("core reset %0.1f ns into a pattern load: %0d records, first %h", 0.5 + 1.3 * k, count, record));
      end
      if (record != new_record) begin
        dut_pattern[0][3] = current;
      end
      next_seq[0] = 4;
      reg_write_word(REG_CLEAR, 32'd1);
      expect_clear();
    end
    // port 0 took flits 0 to 3 after the last core reset, so its numbering
    // goes on from 4
    for (int s = 0; s < 4; s++) begin
      set_offset(s, STANDARD_OFFSETS[s]);
      if (s != 0) begin
        restart_numbering(s);
      end
    end
    set_site_enable(4'hF);
    all_variants(0, 1);
  endtask

  // rclk_rst_n falls at a later point of a register write and of a LOG_DATA
  // read in each step. The write takes effect or not; the read has no effect.
  task automatic register_transfer_sweep(input int steps);
    logic [31:0] data;
    int old_value;
    int new_value;
    for (int k = 0; k < steps; k++) begin
      old_value = dut_offset[3];
      new_value = old_value ^ (k % 2 == 0 ? 6'h2A : 6'h15);
      fork
        reg_write_word(REG_OFFSET + 16'd12, 32'(new_value));
        begin
          wait (reg_req);
          #(0.5 + 2.9 * k);
          u_host.aborted = 1;
          rclk_rst_n = 0;
          #100;
          rclk_rst_n = 1;
          u_host.aborted = 0;
        end
      join
      reg_read_word(REG_OFFSET + 16'd12, data);
      if (data != 32'(old_value) && data != 32'(new_value)) begin
        fail($sformatf("register reset %0.1f ns into a write: OFFSET3 %0d, was %0d, written %0d", 0.5 + 2.9 * k,
                       data, old_value, new_value));
      end
      dut_offset[3] = int'(data);

      reg_write_word(REG_LOG_ADDR, 32'd5);
      fork
        reg_read_word(REG_LOG_DATA, data);
        begin
          wait (reg_req);
          #(0.5 + 2.9 * k);
          u_host.aborted = 1;
          rclk_rst_n = 0;
          #100;
          rclk_rst_n = 1;
          u_host.aborted = 0;
        end
      join
      // an aborted LOG_DATA read may or may not have advanced LOG_ADDR
      reg_read_word(REG_LOG_ADDR, data);
      if (data != 32'd5 && data != 32'd6) begin
        fail($sformatf("LOG_ADDR after an aborted LOG_DATA read: %0d, expected 5 or 6", data));
      end
    end
    set_offset(3, STANDARD_OFFSETS[3]);
  endtask

  // Run: a port reset with acknowledged flits still in the window
  task automatic run_port_reset();
    int e;
    logic [31:0] flits_before;
    logic [31:0] flits_after;
    power_up();
    configure(1'b0);
    for (int s = 0; s < 4; s++) begin
      mixed_variants(s);
    end
    fork
      traffic(0, 20, 0, 0, 0, 0);
      traffic(1, 20, 0, 0, 0, 0);
      traffic(2, 20, 0, 0, 0, 0);
      traffic(3, 20, 0, 0, 0, 0);
    join
    settle();
    check_counters();

    // a backlog of 64 acknowledged flits, cut by the port's reset
    e = next_seq[2];
    for (int k = 1; k < 64; k++) begin
      link_send(2, flit_of(2, e + k), FAULT_NONE, 0, 0);
    end
    link_idle(2, 40);
    reg_read_word(REG_FLITS + 16'd8, flits_before);
    link_send(2, flit_of(2, e), FAULT_NONE, 0, 0);
    link_idle(2, 12);
    rx_rst_n[2] = 0;
    link_idle(2, 16);
    rx_rst_n[2] = 1;
    if (link_last_ack(2) != (e + 63) % 1024) begin
      fail($sformatf("port 2: last ACK %0d before its reset, expected %0d", link_last_ack(2), (e + 63) % 1024));
    end
    settle();
    reg_read_word(REG_FLITS + 16'd8, flits_after);
    if (flits_after - flits_before >= 64) begin
      fail("port 2: every acknowledged flit was compared, although the reset came during the drain");
    end
    expect_range(2, e, int'(flits_after - flits_before));
    note_dropped(2);
    restart_numbering(2);

    // old numbering is dropped, new numbering is taken
    link_send(2, flit_of(2, 300), FAULT_NONE, 0, 0);
    link_send(2, flit_of(2, e + 64), FAULT_NONE, 0, 0);
    link_idle(2, 60);
    if (link_requests(2) > 0) begin
      fail($sformatf("port 2: request %h for a flit of the old numbering", link_pop(2)));
    end
    traffic(2, 50, 0, 5, 5, 2);
    settle();
    check_counters();
  endtask

  // Run: test mode, with every tree on scanclk and the functional clocks stopped
  //
  // Two flits on each port must be acknowledged, which only the port's rxclk
  // tree can do. The register port (rclk), the register file (hclk) and the
  // counters behind the drain and compare (cclk) then have to count them.
  // Waits are counted in cycles, so that a dead tree fails instead of hanging.
  task automatic run_test_clocks();
    int count;
    logic [31:0] flits;
    test_mode = 1;
    fork
      forever #(scanclk_ns / 2.0) scanclk = !scanclk;
    join_none
    power_up();

    reg_write_word(REG_OFFSET + 16'd12, 32'h2A);
    reg_expect("OFFSET3 on scanclk", REG_OFFSET + 16'd12, 32'h2A);
    @(posedge scanclk);
    seq_run <= 1'b1;
    set_site_enable(4'hF);
    clear_counters();

    count = 2;
    fork
      for (int k = 0; k < count; k++) link_send(0, flit_of(0, k), FAULT_NONE, 0, 0);
      for (int k = 0; k < count; k++) link_send(1, flit_of(1, k), FAULT_NONE, 0, 0);
      for (int k = 0; k < count; k++) link_send(2, flit_of(2, k), FAULT_NONE, 0, 0);
      for (int k = 0; k < count; k++) link_send(3, flit_of(3, k), FAULT_NONE, 0, 0);
    join
    for (int p = 0; p < 4; p++) begin
      link_idle(p, 1);
    end
    link_idle(0, 30);
    for (int p = 0; p < 4; p++) begin
      if (link_last_ack(p) != count - 1) begin
        fail($sformatf("port %0d: last ACK %0d in test mode, expected %0d", p, link_last_ack(p), count - 1));
      end
    end

    // hclk takes every scanclk edge, so it sees each flit's two-cycle
    // transfer window twice and FLITS counts every flit twice
    settle();
    for (int s = 0; s < 4; s++) begin
      reg_read_word(REG_FLITS + 16'(4 * s), flits);
      check_equal($sformatf("FLITS%0d in test mode", s), flits, 2 * count);
    end
  endtask
