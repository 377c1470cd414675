// Withernsea-ISC top-level testbench

`timescale 1ns/1ps

module isc_top_tb;

  localparam int LINE_WORDS = 16384;
  localparam int MAX_LINES = 4096;
  localparam int SCRIPT_STEPS = 8192;
  localparam int MAX_DECISIONS = 1024;
  localparam int HANDSHAKE_LIMIT = 4000;

  localparam logic [7:0] OP_WRITE = 8'd1;
  localparam logic [7:0] OP_READ = 8'd2;
  localparam logic [7:0] OP_WRRD = 8'd3;
  localparam logic [7:0] OP_AT = 8'd4;
  localparam logic [7:0] OP_BY = 8'd5;
  localparam logic [7:0] OP_EPOCH = 8'd6;
  localparam logic [7:0] OP_GATE = 8'd7;
  localparam logic [7:0] OP_WAIT_DEC = 8'd8;
  localparam logic [7:0] OP_WAIT_RESET = 8'd10;
  localparam logic [7:0] OP_IDLE = 8'd11;
  localparam logic [7:0] OP_CRESET = 8'd12;
  localparam logic [7:0] OP_ARESET = 8'd13;
  localparam logic [7:0] OP_BRESET = 8'd14;
  localparam logic [7:0] OP_TRIAL = 8'd15;
  localparam logic [7:0] OP_MARK = 8'd16;
  localparam logic [7:0] OP_END = 8'd17;
  localparam logic [7:0] OP_WRWR = 8'd18;
  localparam logic [7:0] OP_WEIGHT_TRIAL = 8'd19;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam logic [15:0] TRANSIT_DELAY = 16'h0010;
  localparam logic [15:0] WEIGHT_LO = 16'h0104;

  // Clocks and resets
  logic clk = 1'b0;
  logic s_axi_aclk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;
  longint cycle = 0;

  // Row stream
  logic row_valid = 1'b0;
  logic row_ready;
  logic [127:0] row_data = '0;
  logic row_sof = 1'b0;
  logic row_last = 1'b0;
  logic [15:0] row_event = '0;
  logic [31:0] row_time = '0;

  // Decisions
  logic gate_valid;
  logic gate_ready = 1'b1;
  logic [15:0] gate_event;
  logic [31:0] gate_time;
  logic [2:0] gate_bin;
  logic gate_sort;
  logic [1:0] gate_reason;

  // AXI4-Lite
  logic [15:0] s_axi_awaddr = '0;
  logic [2:0] s_axi_awprot = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [15:0] s_axi_araddr = '0;
  logic [2:0] s_axi_arprot = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;

  // Test
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  isc_top dut (
    .clk           (clk),
    .s_axi_aclk    (s_axi_aclk),
    .rst_n         (rst_n),
    .row_valid     (row_valid),
    .row_ready     (row_ready),
    .row_data      (row_data),
    .row_sof       (row_sof),
    .row_last      (row_last),
    .row_event     (row_event),
    .row_time      (row_time),
    .gate_valid    (gate_valid),
    .gate_ready    (gate_ready),
    .gate_event    (gate_event),
    .gate_time     (gate_time),
    .gate_bin      (gate_bin),
    .gate_sort     (gate_sort),
    .gate_reason   (gate_reason),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Vectors
  string test_name = "workload";
  string vector_path = "tb/vectors";
  logic [31:0] info [0:15];
  logic [127:0] line_memory [0:LINE_WORDS-1];
  logic [191:0] script [0:SCRIPT_STEPS-1];
  logic [127:0] expected [0:MAX_DECISIONS-1];
  int line_count = 0;
  int step_count = 0;
  int decision_count = 0;
  longint watchdog_limit = 64'd2000000;
  longint latency_bound = 0;

  // Run state
  bit checking = 1'b0;
  bit epoch_set = 1'b0;
  longint epoch_cycle = 0;
  int errors = 0;
  int lines_done = 0;
  int driver_resets_done = 0;
  int decisions_checked = 0;
  int reads_checked = 0;
  int gate_mode = 1;
  longint line_first [0:MAX_LINES-1];
  longint line_last [0:MAX_LINES-1];
  longint largest_latency = 0;
  bit finished = 1'b0;

  // Reset windows seen by the port monitor
  longint core_reset_edge = -1000;
  int core_reset_length = 0;
  longint axi_reset_edge = -1000;
  int axi_reset_length = 0;
  bit axi_abort = 1'b0;

  // Handshake record of the last AXI access
  longint aw_edge;
  longint w_edge;
  longint ar_edge;
  longint response_edge;

  // Last weight write with a core reset behind it, and the bins that followed it
  int weight_trial_offset = -1;
  logic [1:0] weight_trial_response = 2'bxx;
  bit trial_bin_set = 1'b0;
  logic [2:0] trial_bin;
  logic [2:0] trial_new_bin;
  logic [2:0] trial_old_bin;
  string trial_lanes [0:7];

  // Clock source: aclk rises with every other rising edge of clk
  initial begin : clock_source
    real period_ns;
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.833334;
    end
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      cycle = cycle + 1;
      clk = 1'b1;
      s_axi_aclk = ~s_axi_aclk;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  // Reporting

  function automatic string stamp();
    return $sformatf("[%0d]", cycle);
  endfunction

  function automatic longint epoch_next();
    return cycle + 1 - epoch_cycle;
  endfunction

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("%s %s: %0d decisions of %0d checked, %0d register reads checked, %0d lines sent, %0d clk cycles",
             stamp(), test_name, decisions_checked, decision_count, reads_checked, lines_done, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%s %s: %0d errors", stamp(), test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(input string message);
    $display("%s ERROR %s: %s", stamp(), test_name, message);
    errors = errors + 1;
    if (errors >= 10) begin
      finish_run();
    end
  endtask

  // Watchdog
  always @(posedge clk) begin
    if (cycle > watchdog_limit && !finished) begin
      fail($sformatf("watchdog: no end after %0d cycles (%0d of %0d decisions, %0d of %0d lines)",
                     cycle, decisions_checked, decision_count, lines_done, line_count));
      finish_run();
    end
  end

  // Port monitor: no transfer is accepted while the logic behind the port is in reset
  always @(posedge clk) begin
    if (checking) begin
      if (cycle >= core_reset_edge + 4 && cycle <= core_reset_edge + core_reset_length + 2) begin
        if (row_ready !== 1'b0) begin
          fail("row_ready is high during a core reset");
        end
        if (gate_valid !== 1'b0) begin
          fail("gate_valid is high during a core reset");
        end
        if (s_axi_aclk && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)) begin
          fail("an AXI ready is high during a core reset");
        end
      end
      if (s_axi_aclk && ((s_axi_bvalid === 1'b1 && !s_axi_bready) || (s_axi_rvalid === 1'b1 && !s_axi_rready)) &&
          ((s_axi_awvalid && s_axi_awready === 1'b1) || (s_axi_wvalid && s_axi_wready === 1'b1) ||
           (s_axi_arvalid && s_axi_arready === 1'b1))) begin
        fail("a new address or data was taken while a response waited");
      end
      if (s_axi_aclk && cycle >= axi_reset_edge + 4 && cycle <= axi_reset_edge + 2 * axi_reset_length) begin
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0) begin
          fail("an AXI ready is high during an AXI reset");
        end
        if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
          fail("bvalid or rvalid is high during an AXI reset");
        end
      end
    end
  end

  // Row port: a beat is never taken in the cycle after another
  longint last_beat_edge = -10;

  always @(posedge clk) begin
    if (checking && row_valid && row_ready === 1'b1) begin
      if (cycle == last_beat_edge + 1) begin
        fail("a beat was taken in the cycle after the previous one");
      end
      last_beat_edge = cycle;
    end
  end

  // Decision checker
  bit gate_waiting = 1'b0;
  logic [55:0] gate_held;

  always @(posedge clk) begin
    logic [127:0] entry;
    logic [55:0] seen;
    longint latency;
    bit in_reset;
    bit expected_match;
    bit other_match;
    bit bin_match;
    logic [1:0] other_reason;
    if (checking) begin
      seen = {gate_event, gate_time, gate_bin, gate_sort, gate_reason};
      in_reset = cycle >= core_reset_edge && cycle <= core_reset_edge + core_reset_length + 4;

      // A decision offered and not taken must stay as it is
      if (gate_waiting && !in_reset && (gate_valid !== 1'b1 || seen !== gate_held)) begin
        fail("the gate outputs changed while gate_valid waited for gate_ready");
      end
      gate_waiting = gate_valid === 1'b1 && !gate_ready;
      gate_held = seen;

      if (gate_valid === 1'b1 && gate_ready) begin
        if (decisions_checked >= decision_count) begin
          fail($sformatf("extra decision: event %h time %h bin %0d sort %0d reason %0d",
                         gate_event, gate_time, gate_bin, gate_sort, gate_reason));
        end else begin
          entry = expected[decisions_checked];
          latency = cycle - line_last[entry[31:0]];

          // Accept the old weight word's bin only after a weight write answered SLVERR
          bin_match = gate_bin === entry[79:77] ||
                      (entry[67] && weight_trial_response === SLVERR && gate_bin === entry[70:68]);

          // Accept the other of reasons 0 and 1 where a register write may meet the compare stage
          other_reason = entry[75:74] ^ 2'd1;
          expected_match = gate_event === entry[127:112] && gate_time === entry[111:80] &&
                           bin_match && gate_sort === entry[76] && gate_reason === entry[75:74];
          other_match = entry[72] && entry[75] == 1'b0 && gate_event === entry[127:112] &&
                        gate_time === entry[111:80] && bin_match &&
                        gate_sort === (other_reason == 2'd0) && gate_reason === other_reason;
          if (!expected_match && !other_match) begin
            fail($sformatf("decision %0d: event %h time %h bin %0d sort %0d reason %0d, expected event %h time %h bin %0d%s sort %0d reason %0d%s, lane %0d",
                           decisions_checked, gate_event, gate_time, gate_bin, gate_sort, gate_reason,
                           entry[127:112], entry[111:80], entry[79:77],
                           entry[67] && weight_trial_response === SLVERR ? $sformatf(" or %0d", entry[70:68]) : "",
                           entry[76], entry[75:74], entry[72] ? $sformatf(" or %0d", other_reason) : "",
                           entry[66:64]));
          end else if (entry[72]) begin
            $display("%s decision %0d: event %h bin %0d reason %0d sort %0d, lane %0d, %0d cycles after its last line, %s value",
                     stamp(), decisions_checked, gate_event, gate_bin, gate_reason, gate_sort, entry[66:64], latency,
                     expected_match ? "old" : "new");
          end else begin
            $display("%s decision %0d: event %h bin %0d reason %0d sort %0d, lane %0d, %0d cycles after its last line",
                     stamp(), decisions_checked, gate_event, gate_bin, gate_reason, gate_sort, entry[66:64], latency);
          end

          // Every lane must hold the same word after one weight write
          if (entry[67]) begin
            trial_lanes[entry[66:64]] = $sformatf("%0d", gate_bin);
            if (!trial_bin_set && bin_match) begin
              trial_bin = gate_bin;
              trial_bin_set = 1'b1;
            end else if (gate_bin !== trial_bin && bin_match) begin
              fail($sformatf("decision %0d: lane %0d gives bin %0d after the weight write at offset %0d, where an earlier lane gave %0d",
                             decisions_checked, entry[66:64], gate_bin, weight_trial_offset, trial_bin));
            end
          end
          if (entry[73] && latency > latency_bound) begin
            fail($sformatf("decision %0d took %0d cycles from its last line, over %0d", decisions_checked, latency,
                           latency_bound));
          end
          if (entry[73] && latency > largest_latency) begin
            largest_latency = latency;
          end
        end
        decisions_checked = decisions_checked + 1;
      end
    end
  end

  // Random gate_ready
  initial begin : gate_driver
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    forever begin
      @(negedge clk);
      if (gate_mode == 2) begin
        gate_ready = 1'($urandom % 2);
      end
    end
  end

  // Row driver

  task automatic pulse_core_reset(input int length);
    core_reset_edge = cycle + 1;
    core_reset_length = length;
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic scramble_row_bus();
    row_data = {$urandom, $urandom, $urandom, $urandom};
    row_sof = 1'($urandom);
    row_last = 1'($urandom);
    row_event = 16'($urandom);
    row_time = $urandom;
  endtask

  task automatic send_beat(input int line, input int beat, input int beats, input logic [127:0] header,
                           input logic [127:0] data);
    int waited;
    row_sof = header[44];
    row_last = header[45];
    row_event = header[63:48];
    row_time = header[95:64];
    row_data = data;
    row_valid = 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      waited = waited + 1;
      if (waited == HANDSHAKE_LIMIT) begin
        fail($sformatf("line %0d beat %0d: row_ready stayed low", line, beat));
      end
    end while (row_ready !== 1'b1);
    if (beat == 0) begin
      line_first[line] = cycle;
    end
    if (beat == (beats < 12 ? beats : 12) - 1) begin
      line_last[line] = cycle;
    end
    @(negedge clk);
    row_valid = 1'b0;
    scramble_row_bus();
  endtask

  // Show the opposite of the line's fields on the idle bus, so that a beat held inside the ingress
  // must keep what was taken with it
  task automatic pause_row_bus(input int line, input int cycles, input logic [127:0] header,
                               input logic [127:0] data);
    row_valid = 1'b0;
    row_sof = ~header[44];
    row_last = ~header[45];
    row_event = ~header[63:48];
    row_time = ~header[95:64];
    row_data = ~data;
    $display("%s line %0d: %0d idle cycles after beat 0", stamp(), line, cycles);
    repeat (cycles) @(negedge clk);
  endtask

  initial begin : row_driver
    int index;
    int beats;
    int reset_beat;
    int pause;
    logic [127:0] header;
    wait (epoch_set);
    index = 0;
    for (int line = 0; line < line_count; line++) begin
      header = line_memory[index];
      if (header[7:0] !== 8'h5A) begin
        fail($sformatf("line %0d: bad header in lines.hex", line));
        finish_run();
      end
      beats = int'(header[39:32]);
      reset_beat = header[46] ? int'(header[31:24]) : -1;
      pause = 4 * int'(header[43:40]);

      // Offer the line no earlier than its own cycle
      while (epoch_next() < longint'(header[127:96])) begin
        @(negedge clk);
      end
      for (int beat = 0; beat <= beats; beat++) begin
        if (beat == reset_beat) begin
          pulse_core_reset(int'(header[23:8]));
          driver_resets_done = driver_resets_done + 1;
          $display("%s core reset before beat %0d of line %0d", stamp(), beat, line);
        end
        if (beat < beats) begin
          send_beat(line, beat, beats, header, line_memory[index + 1 + beat]);
        end
        if (beat == 0 && pause > 0 && beats > 1) begin
          pause_row_bus(line, pause, header, line_memory[index + 1]);
        end
      end
      index = index + beats + 1;
      lines_done = lines_done + 1;
      if (lines_done % 32 == 0) begin
        $display("%s %0d lines sent", stamp(), lines_done);
      end
    end
    $display("%s all %0d lines sent", stamp(), line_count);
  end

  // AXI master; every task starts and ends at a falling edge of clk

  task automatic axi_align();
    while (s_axi_aclk !== 1'b0) begin
      @(negedge clk);
    end
  endtask

  task automatic axi_next_slot();
    @(negedge clk);
    axi_align();
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int aw_delay, input int w_delay, input int b_delay,
                           output logic [1:0] response, output bit done);
    bit address_taken;
    bit data_taken;
    bit seen;
    logic [1:0] held;
    int slot;
    done = 1'b0;
    response = 2'bxx;
    address_taken = 1'b0;
    data_taken = 1'b0;
    aw_edge = -1;
    w_edge = -1;
    response_edge = -1;
    axi_align();
    s_axi_bready = b_delay == 0;

    // Address and data, each after its own delay
    slot = 0;
    while (!(address_taken && data_taken)) begin
      if (axi_abort) begin
        return;
      end
      if (!address_taken && slot >= aw_delay) begin
        s_axi_awaddr = address;
        s_axi_awvalid = 1'b1;
      end
      if (!data_taken && slot >= w_delay) begin
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
        s_axi_wvalid = 1'b1;
      end
      @(posedge s_axi_aclk);
      if (s_axi_awvalid && s_axi_awready === 1'b1 && !address_taken) begin
        address_taken = 1'b1;
        aw_edge = cycle;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1 && !data_taken) begin
        data_taken = 1'b1;
        w_edge = cycle;
      end
      @(negedge clk);
      if (axi_abort) begin
        return;
      end
      if (address_taken) begin
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 16'($urandom);
      end
      if (data_taken) begin
        s_axi_wvalid = 1'b0;
        s_axi_wdata = $urandom;
        s_axi_wstrb = 4'($urandom);
      end
      axi_next_slot();
      slot = slot + 1;
      if (slot == HANDSHAKE_LIMIT) begin
        fail($sformatf("write %h: address or data never taken", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
    end

    // Response, with bready held low for b_delay slots
    slot = 0;
    seen = 1'b0;
    held = 2'b00;
    forever begin
      if (axi_abort) begin
        return;
      end
      if (slot >= b_delay) begin
        s_axi_bready = 1'b1;
      end
      @(posedge s_axi_aclk);
      if (s_axi_bvalid === 1'b1) begin
        if (response_edge < 0) begin
          response_edge = cycle;
        end
        if (seen && s_axi_bresp !== held) begin
          fail($sformatf("write %h: bresp changed while bvalid waited", address));
        end
        seen = 1'b1;
        held = s_axi_bresp;
        if (s_axi_bready) begin
          response = s_axi_bresp;
          done = 1'b1;
          @(negedge clk);
          s_axi_bready = 1'b0;
          return;
        end
      end else if (seen) begin
        fail($sformatf("write %h: bvalid fell before bready", address));
      end
      @(negedge clk);
      axi_next_slot();
      slot = slot + 1;
      if (slot == HANDSHAKE_LIMIT) begin
        fail($sformatf("write %h: no response", address));
        s_axi_bready = 1'b0;
        return;
      end
    end
  endtask

  task automatic axi_read(input logic [15:0] address, input int ar_delay, input int r_delay,
                          output logic [1:0] response, output logic [31:0] data, output bit done);
    bit seen;
    logic [33:0] held;
    int slot;
    done = 1'b0;
    response = 2'bxx;
    data = 'x;
    ar_edge = -1;
    response_edge = -1;
    axi_align();
    s_axi_rready = r_delay == 0;

    // Address after its delay
    slot = 0;
    forever begin
      if (axi_abort) begin
        return;
      end
      if (slot >= ar_delay) begin
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
      end
      @(posedge s_axi_aclk);
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        ar_edge = cycle;
      end
      @(negedge clk);
      if (axi_abort) begin
        return;
      end
      if (ar_edge >= 0) begin
        s_axi_arvalid = 1'b0;
        s_axi_araddr = 16'($urandom);
        axi_next_slot();
        break;
      end
      axi_next_slot();
      slot = slot + 1;
      if (slot == HANDSHAKE_LIMIT) begin
        fail($sformatf("read %h: address never taken", address));
        s_axi_arvalid = 1'b0;
        return;
      end
    end

    // Data, with rready held low for r_delay slots
    slot = 0;
    seen = 1'b0;
    held = '0;
    forever begin
      if (axi_abort) begin
        return;
      end
      if (slot >= r_delay) begin
        s_axi_rready = 1'b1;
      end
      @(posedge s_axi_aclk);
      if (s_axi_rvalid === 1'b1) begin
        if (response_edge < 0) begin
          response_edge = cycle;
        end
        if (seen && {s_axi_rresp, s_axi_rdata} !== held) begin
          fail($sformatf("read %h: rdata or rresp changed while rvalid waited", address));
        end
        seen = 1'b1;
        held = {s_axi_rresp, s_axi_rdata};
        if (s_axi_rready) begin
          response = s_axi_rresp;
          data = s_axi_rdata;
          done = 1'b1;
          @(negedge clk);
          s_axi_rready = 1'b0;
          return;
        end
      end else if (seen) begin
        fail($sformatf("read %h: rvalid fell before rready", address));
      end
      @(negedge clk);
      axi_next_slot();
      slot = slot + 1;
      if (slot == HANDSHAKE_LIMIT) begin
        fail($sformatf("read %h: no data", address));
        s_axi_rready = 1'b0;
        return;
      end
    end
  endtask

  task automatic check_write(input logic [191:0] step);
    logic [1:0] response;
    bit done;
    axi_write(step[175:160], step[159:128], step[63:60], int'(step[55:48]), int'(step[47:40]), int'(step[39:32]),
              response, done);
    if (done && response !== step[59:58]) begin
      fail($sformatf("write %h data %h strobe %h: response %0d, expected %0d", step[175:160], step[159:128],
                     step[63:60], response, step[59:58]));
    end
  endtask

  task automatic check_read(input logic [191:0] step);
    logic [1:0] response;
    logic [31:0] data;
    bit done;
    axi_read(step[175:160], int'(step[55:48]), int'(step[39:32]), response, data, done);
    if (done) begin
      if (response !== step[59:58] || (data & step[95:64]) !== step[127:96]) begin
        fail($sformatf("read %h: data %h response %0d, expected %h response %0d", step[175:160], data, response,
                       step[127:96], step[59:58]));
      end
      reads_checked = reads_checked + 1;
    end
  endtask

  // Write and read of one register offered in the same cycle
  task automatic check_write_read(input logic [191:0] step);
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] data;
    bit write_done;
    bit read_done;
    fork
      axi_write(step[175:160], step[159:128], step[63:60], 0, 0, int'(step[39:32]), write_response, write_done);
      axi_read(step[175:160], 0, 0, read_response, data, read_done);
    join
    if (write_response !== step[59:58] || read_response !== step[177:176] || data !== step[127:96]) begin
      fail($sformatf("write and read of %h together: responses %0d %0d, data %h, expected %0d %0d %h", step[175:160],
                     write_response, read_response, data, step[59:58], step[177:176], step[127:96]));
    end else begin
      reads_checked = reads_checked + 1;
    end
  endtask

  // Second write offered while the first one's response is held back
  task automatic check_write_write(input logic [191:0] step);
    logic [1:0] responses [0:1];
    int received;
    int slot;
    bit address_taken;
    bit data_taken;
    axi_align();
    s_axi_bready = 1'b0;

    // Offer the first write and wait for its address and data to be taken
    s_axi_awaddr = step[175:160];
    s_axi_awvalid = 1'b1;
    s_axi_wdata = step[159:128];
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    address_taken = 1'b0;
    data_taken = 1'b0;
    slot = 0;
    while (!(address_taken && data_taken) && slot < HANDSHAKE_LIMIT) begin
      @(posedge s_axi_aclk);
      address_taken = address_taken || s_axi_awready === 1'b1;
      data_taken = data_taken || s_axi_wready === 1'b1;
      @(negedge clk);
      s_axi_awvalid = s_axi_awvalid && !address_taken;
      s_axi_wvalid = s_axi_wvalid && !data_taken;
      axi_next_slot();
      slot = slot + 1;
    end

    // Offer the second write at once; hold bready low for the given slots
    s_axi_awaddr = step[79:64];
    s_axi_awvalid = 1'b1;
    s_axi_wdata = step[127:96];
    s_axi_wvalid = 1'b1;
    address_taken = 1'b0;
    data_taken = 1'b0;
    received = 0;
    slot = 0;
    while (!(address_taken && data_taken && received == 2) && slot < HANDSHAKE_LIMIT) begin
      s_axi_bready = slot >= int'(step[39:32]);
      @(posedge s_axi_aclk);
      address_taken = address_taken || (s_axi_awvalid && s_axi_awready === 1'b1);
      data_taken = data_taken || (s_axi_wvalid && s_axi_wready === 1'b1);
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        if (received < 2) begin
          responses[received] = s_axi_bresp;
        end
        received = received + 1;
      end
      @(negedge clk);
      s_axi_awvalid = s_axi_awvalid && !address_taken;
      s_axi_wvalid = s_axi_wvalid && !data_taken;
      axi_next_slot();
      slot = slot + 1;
    end
    s_axi_bready = 1'b0;
    if (slot == HANDSHAKE_LIMIT || received != 2) begin
      fail($sformatf("writes to %h and %h: %0d responses", step[175:160], step[79:64], received));
    end else if (responses[0] !== step[59:58] || responses[1] !== step[177:176]) begin
      fail($sformatf("writes to %h and %h: responses %0d %0d, expected %0d %0d", step[175:160], step[79:64],
                     responses[0], responses[1], step[59:58], step[177:176]));
    end
  endtask

  // Resets driven by the script

  task automatic pulse_axi_reset(input int length);
    axi_align();
    axi_reset_edge = cycle + 1;
    axi_reset_length = length;
    s_axi_aresetn = 1'b0;
    repeat (2 * length) @(negedge clk);
    s_axi_aresetn = 1'b1;
  endtask

  task automatic pulse_both_resets();
    axi_align();
    core_reset_edge = cycle + 1;
    core_reset_length = 16;
    axi_reset_edge = cycle + 1;
    axi_reset_length = 4;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    repeat (8) @(negedge clk);
    s_axi_aresetn = 1'b1;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // A reset in one cycle of an access

  task automatic trial_reset(input int kind, input longint start, input int offset, input int length);
    while (cycle + 1 < start + offset) begin
      @(negedge clk);
    end
    if (kind != 2) begin
      core_reset_edge = cycle + 1;
      core_reset_length = length;
      rst_n = 1'b0;
    end
    if (kind != 1) begin
      axi_reset_edge = s_axi_aclk ? cycle + 2 : cycle + 1;
      axi_reset_length = 4;
      s_axi_aresetn = 1'b0;
      axi_abort = 1'b1;

      // The master drops its valids while the AXI reset is asserted
      #0.01;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
      @(negedge clk);
      while (cycle < axi_reset_edge + 6) begin
        @(negedge clk);
      end
      s_axi_aresetn = 1'b1;
      axi_abort = 1'b0;
    end
    if (kind != 2) begin
      while (cycle + 1 < core_reset_edge + length) begin
        @(negedge clk);
      end
      rst_n = 1'b1;
    end
  endtask

  task automatic run_trial(input logic [191:0] step);
    int kind;
    bit is_read;
    int offset;
    int length;
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] old;
    logic [31:0] reset_value;
    logic [1:0] response;
    logic [31:0] data;
    bit done;
    longint start;
    longint accepted;
    longint answered;
    logic [31:0] allowed [0:1];
    logic [1:0] readback_response;
    logic [31:0] readback;
    bit readback_done;
    string name;
    kind = int'(step[55:48]);
    is_read = step[40];
    offset = int'(step[39:32]);
    length = int'(step[31:0]);
    address = step[175:160];
    value = step[159:128];
    old = step[127:96];
    reset_value = step[95:64];
    name = $sformatf("%s reset %0d cycles into a %s of %h", kind == 1 ? "core" : kind == 2 ? "AXI" : "both",
                     offset, is_read ? "read" : "write", address);

    axi_align();
    start = cycle + 1;
    fork
      begin
        if (is_read) begin
          axi_read(address, 0, 0, response, data, done);
        end else begin
          axi_write(address, value, 4'hF, 0, 0, 0, response, done);
        end
      end
      trial_reset(kind, start, offset, length);
    join
    axi_align();

    // Judge the response
    answered = response_edge;
    accepted = is_read ? ar_edge : (aw_edge > w_edge ? aw_edge : w_edge);
    if (is_read ? ar_edge < 0 : (aw_edge < 0 || w_edge < 0)) begin
      accepted = -1;
    end
    if (kind == 1) begin
      if (!done) begin
        fail($sformatf("%s: no response", name));
      end else if (accepted >= core_reset_edge + length && response !== OKAY) begin
        fail($sformatf("%s: taken after the reset but answered %0d", name, response));
      end else if (accepted >= 0 && accepted < core_reset_edge && answered >= core_reset_edge + 8 &&
                   response !== SLVERR) begin
        fail($sformatf("%s: answered %0d after the reset, expected SLVERR", name, response));
      end else if (response !== OKAY && response !== SLVERR) begin
        fail($sformatf("%s: response %0d", name, response));
      end else if (is_read && response === OKAY && data !== old && data !== reset_value) begin
        fail($sformatf("%s: read %h, expected %h or %h", name, data, old, reset_value));
      end
    end else if (done) begin
      if (response !== OKAY || (is_read && data !== old)) begin
        fail($sformatf("%s: answered %0d data %h before the reset", name, response, data));
      end
    end

    // Values the register may hold now
    allowed[0] = kind == 2 ? old : reset_value;
    allowed[1] = allowed[0];
    if (!is_read) begin
      if (address == WEIGHT_LO) begin
        allowed[0] = kind == 1 ? old : 32'd0;
        allowed[1] = kind == 1 ? value : 32'd0;
        if (kind == 1 && done && response === OKAY) begin
          allowed[0] = value;
        end
      end else if (kind == 1) begin
        allowed[1] = value;
        if (done && response === OKAY && answered >= core_reset_edge + length + 3) begin
          allowed[0] = value;
        end
        if (done && response === OKAY && answered < core_reset_edge + 3) begin
          allowed[1] = reset_value;
        end
      end else if (kind == 2) begin
        allowed[1] = value;
        if (done) begin
          allowed[0] = value;
        end
      end
    end
    axi_read(address, 0, 0, readback_response, readback, readback_done);
    if (!readback_done || readback_response !== OKAY || (readback !== allowed[0] && readback !== allowed[1])) begin
      fail($sformatf("%s: register reads %h response %0d, expected %h or %h", name, readback, readback_response,
                     allowed[0], allowed[1]));
    end else begin
      $display("%s %s: taken at %0d, %0s at %0d, register %h", stamp(), name,
               accepted < 0 ? -1 : accepted - start, done ? (response === OKAY ? "OKAY" : "SLVERR") : "no response",
               answered < 0 ? -1 : answered - start, readback);
    end
  endtask

  // Weight write with a core reset close behind it

  function automatic string response_name(input bit done, input logic [1:0] response);
    if (!done) begin
      return "no response";
    end
    case (response)
      OKAY: return "OKAY";
      SLVERR: return "SLVERR";
      default: return $sformatf("response %0d", response);
    endcase
  endfunction

  task automatic report_weight_trial();
    string lane_bins;
    if (weight_trial_offset < 0) begin
      return;
    end
    lane_bins = "";
    for (int lane = 0; lane < 8; lane++) begin
      lane_bins = {lane_bins, " ", trial_lanes[lane]};
    end
    $display("%s %s: offset %0d response %s, bins by lane%s (new word %0d, old word %0d)", stamp(), test_name,
             weight_trial_offset, response_name(weight_trial_response !== 2'bxx, weight_trial_response), lane_bins,
             trial_new_bin, trial_old_bin);
  endtask

  task automatic run_weight_trial(input int number, input logic [191:0] step);
    int offset;
    int length;
    int ready_wait;
    int response_wait;
    longint taken;
    longint raised;
    logic [1:0] response;
    logic [1:0] expected_response;
    bit done;
    logic [127:0] entry;
    offset = int'(step[39:32]);
    length = int'(step[31:0]);
    taken = -1;
    raised = -1;
    report_weight_trial();

    axi_align();
    fork
      axi_write(step[175:160], step[159:128], 4'hF, 0, 0, 0, response, done);

      // Place the first edge that samples rst_n low at the given offset from the edge that takes
      // the write. The readies are up for one aclk cycle before it, so it is two clk edges ahead.
      begin
        ready_wait = 0;
        while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && ready_wait < HANDSHAKE_LIMIT) begin
          @(negedge clk);
          ready_wait = ready_wait + 1;
        end
        if (ready_wait < HANDSHAKE_LIMIT) begin
          taken = cycle + 2;
          while (cycle + 1 < taken + offset) begin
            @(negedge clk);
          end
          core_reset_edge = cycle + 1;
          core_reset_length = length;
          rst_n = 1'b0;
          while (cycle + 1 < core_reset_edge + length) begin
            @(negedge clk);
          end
          rst_n = 1'b1;
        end
      end

      // Note the edge at which bvalid rises
      begin
        response_wait = 0;
        while (s_axi_bvalid !== 1'b1 && response_wait < HANDSHAKE_LIMIT) begin
          @(negedge clk);
          response_wait = response_wait + 1;
        end
        raised = s_axi_bvalid === 1'b1 ? cycle : -1;
      end
    join
    axi_align();

    // A response raised at the first edge of the reset is the normal one, and any later one is SLVERR
    expected_response = raised <= core_reset_edge ? OKAY : SLVERR;
    if (taken < 0 || aw_edge != taken || w_edge != taken) begin
      fail($sformatf("step %0d: weight write taken at edges %0d and %0d, planned %0d", number, aw_edge, w_edge,
                     taken));
    end else if (!done || raised < 0) begin
      fail($sformatf("step %0d: weight write with a reset at offset %0d got no response", number, offset));
    end else if (response !== expected_response) begin
      fail($sformatf("step %0d: weight write with a reset at offset %0d answered %0d, raised %0d edges after it was taken, expected %0d",
                     number, offset, response, raised - taken, expected_response));
    end
    $display("%s %s: weight write taken at edge %0d, rst_n sampled low from edge %0d (offset %0d), bvalid raised at offset %0d, %s",
             stamp(), test_name, taken, core_reset_edge, core_reset_edge - taken, raised - taken,
             response_name(done, response));

    // Start a new group of lanes
    weight_trial_offset = offset;
    weight_trial_response = done ? response : 2'bxx;
    trial_bin_set = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      trial_lanes[lane] = "-";
    end
    trial_new_bin = 'x;
    trial_old_bin = 'x;
    if (decisions_checked < decision_count) begin
      entry = expected[decisions_checked];
      trial_new_bin = entry[79:77];
      trial_old_bin = entry[70:68];
    end
  endtask

  // Sequencer

  task automatic execute(input int number, input logic [191:0] step);
    logic [7:0] opcode;
    opcode = step[191:184];
    case (opcode)
      OP_WRITE: check_write(step);
      OP_READ: check_read(step);
      OP_WRRD: check_write_read(step);
      OP_WRWR: check_write_write(step);
      OP_AT: begin
        while (epoch_next() < longint'(step[31:0])) begin
          @(negedge clk);
        end
      end
      OP_BY: begin
        if (epoch_next() > longint'(step[31:0])) begin
          fail($sformatf("step %0d: the steps before it ended at cycle %0d of the stream, after %0d", number,
                         epoch_next(), step[31:0]));
        end
      end
      OP_EPOCH: begin
        epoch_cycle = cycle + 1;
        epoch_set = 1'b1;
        $display("%s stream starts", stamp());
      end
      OP_GATE: begin
        gate_mode = int'(step[31:0]);
        if (gate_mode < 2) begin
          gate_ready = step[0];
        end
        if (gate_mode == 2) begin
          $display("%s gate_ready random", stamp());
        end else begin
          $display("%s gate_ready %0d", stamp(), gate_ready);
        end
      end
      OP_WAIT_DEC: begin
        while (decisions_checked < (step[31:0] == 0 ? decision_count : int'(step[31:0]))) begin
          @(negedge clk);
        end
      end
      OP_WAIT_RESET: begin
        while (driver_resets_done < int'(step[31:0])) begin
          @(negedge clk);
        end
      end
      OP_IDLE: begin
        repeat (int'(step[31:0])) @(negedge clk);
      end
      OP_CRESET: begin
        $display("%s core reset for %0d cycles", stamp(), step[31:0]);
        pulse_core_reset(int'(step[31:0]));
      end
      OP_ARESET: begin
        $display("%s AXI reset for %0d aclk cycles", stamp(), step[31:0]);
        pulse_axi_reset(int'(step[31:0]));
      end
      OP_BRESET: begin
        $display("%s core and AXI resets", stamp());
        pulse_both_resets();
      end
      OP_TRIAL: run_trial(step);
      OP_WEIGHT_TRIAL: run_weight_trial(number, step);
      OP_MARK: $display("%s %s: %s", stamp(), test_name, $sformatf("%s", step[127:0]));
      OP_END: begin
        report_weight_trial();
        if (decisions_checked != decision_count) begin
          fail($sformatf("%0d decisions seen, %0d expected", decisions_checked, decision_count));
        end
        report_figures();
        finish_run();
      end
      default: begin
        fail($sformatf("step %0d: unknown opcode %0d", number, opcode));
        finish_run();
      end
    endcase
  endtask

  // Workload figures
  task automatic report_figures();
    longint total;
    int pairs;
    logic [127:0] first;
    logic [127:0] later;
    if (info[8] == 0) begin
      return;
    end
    total = 0;
    pairs = 0;
    for (int k = 0; k + 8 < decision_count; k++) begin
      first = expected[k];
      later = expected[k + 8];
      total = total + line_first[later[63:32]] - line_first[first[63:32]];
      pairs = pairs + 1;
    end
    $display("FIGURE latency_cycles %0d", largest_latency);
    if (pairs > 0) begin
      $display("FIGURE interval_cycles %0d", (total + 4 * pairs) / (8 * pairs));
    end else begin
      fail("too few decisions to measure the cell interval");
    end
  endtask

  initial begin : sequencer
    string folder;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("vectors=%s", vector_path)) begin
      vector_path = "tb/vectors";
    end
    folder = {vector_path, "/", test_name};
    $readmemh({folder, "/info.hex"}, info);
    if (info[0] !== 32'h15C0) begin
      $display("%s ERROR %s: no vectors in %s", stamp(), test_name, folder);
      $display("BENCH FAIL");
      $finish;
    end
    line_count = int'(info[3]);
    step_count = int'(info[4]);
    decision_count = int'(info[5]);
    watchdog_limit = longint'(info[6]);
    latency_bound = longint'(info[7]);
    $readmemh({folder, "/lines.hex"}, line_memory, 0, int'(info[9]) - 1);
    $readmemh({folder, "/script.hex"}, script, 0, step_count - 1);
    if (decision_count > 0) begin
      $readmemh({folder, "/decisions.hex"}, expected, 0, decision_count - 1);
    end
    $display("%s %s: OC_WIDTH %0d, N(W) %0d, %0d lines, %0d script steps, %0d decisions expected", stamp(),
             test_name, info[1], info[2], line_count, step_count, decision_count);

    // Both resets from power-up
    repeat (24) @(negedge clk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    checking = 1'b1;
    repeat (8) @(negedge clk);

    for (int number = 0; number < step_count && !finished; number++) begin
      execute(number, script[number]);
    end
    if (!finished) begin
      fail("the script ended without END");
      finish_run();
    end
  end

endmodule
