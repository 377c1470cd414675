// Withernsea-ISC top

module isc_top (
  input  logic         clk,
  input  logic         s_axi_aclk,
  input  logic         rst_n,

  // Row stream
  input  logic         row_valid,
  output logic         row_ready,
  input  logic [127:0] row_data,
  input  logic         row_sof,
  input  logic         row_last,
  input  logic [15:0]  row_event,
  input  logic [31:0]  row_time,

  // Decision
  output logic         gate_valid,
  input  logic         gate_ready,
  output logic [15:0]  gate_event,
  output logic [31:0]  gate_time,
  output logic [2:0]   gate_bin,
  output logic         gate_sort,
  output logic [1:0]   gate_reason,

  // AXI4-Lite control
  input  logic         s_axi_aresetn,
  input  logic [15:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Distribute the resets
  logic       pin_rst_n;
  logic [3:0] column_rst_n;
  logic [7:0] lane_rst_n;
  logic       ingress_rst_n;
  logic       hub_rst_n;
  logic       decision_rst_n;
  logic       control_rst_n;
  logic       axi_rst_n;

  reset_tree u_reset_tree (
    .clk            (clk),
    .s_axi_aclk     (s_axi_aclk),
    .rst_n          (rst_n),
    .s_axi_aresetn  (s_axi_aresetn),
    .pin_rst_n      (pin_rst_n),
    .column_rst_n   (column_rst_n),
    .ingress_rst_n  (ingress_rst_n),
    .hub_rst_n      (hub_rst_n),
    .decision_rst_n (decision_rst_n),
    .control_rst_n  (control_rst_n),
    .axi_rst_n      (axi_rst_n)
  );

  assign lane_rst_n = {column_rst_n, column_rst_n};

  // Share the settings
  logic             enable;
  logic [1:0]       crop_sel;
  logic [13:0]      coinc_window;
  logic [31:0]      transit_delay;
  logic [7:0][15:0] thresh;
  logic [7:0]       class_enable;

  // Frame the row stream
  logic        word_valid;
  logic [63:0] word_data;
  logic [3:0]  word_beat;
  logic        word_high;
  logic        line_start;
  logic        line_sof;
  logic        line_last;
  logic [15:0] line_event;
  logic [31:0] line_time;
  logic        line_enable;
  logic [1:0]  line_crop_sel;
  logic [13:0] line_window;
  logic [31:0] line_transit;
  logic        frame_error;

  row_ingress u_row_ingress (
    .clk           (clk),
    .rst_n         (ingress_rst_n),
    .row_valid     (row_valid),
    .row_ready     (row_ready),
    .row_data      (row_data),
    .row_sof       (row_sof),
    .row_last      (row_last),
    .row_event     (row_event),
    .row_time      (row_time),
    .enable        (enable),
    .crop_sel      (crop_sel),
    .coinc_window  (coinc_window),
    .transit_delay (transit_delay),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_beat     (word_beat),
    .word_high     (word_high),
    .line_start    (line_start),
    .line_sof      (line_sof),
    .line_last     (line_last),
    .line_event    (line_event),
    .line_time     (line_time),
    .line_enable   (line_enable),
    .line_crop_sel (line_crop_sel),
    .line_window   (line_window),
    .line_transit  (line_transit),
    .frame_error   (frame_error)
  );

  // Dispatch cells
  logic [7:0]       lane_idle;
  logic [7:0]       lane_idle_hub;
  logic [7:0]       release_entry;
  logic [7:0]       entry_valid;
  logic [7:0][2:0]  entry_seq;
  logic [7:0][15:0] entry_event;
  logic [7:0][31:0] entry_fire_time;
  logic [7:0]       entry_malformed;
  logic [7:0]       entry_coincident;
  logic             table_empty;
  logic             crop_valid;
  logic [7:0]       crop_take;
  logic [7:0]       crop_start;
  logic [15:0]      crop_event;
  logic             cell_dispatched;
  logic             cell_dropped;
  logic             stream_error;

  dispatcher u_dispatcher (
    .clk              (clk),
    .rst_n            (hub_rst_n),
    .word_valid       (word_valid),
    .word_beat        (word_beat),
    .word_high        (word_high),
    .line_start       (line_start),
    .line_sof         (line_sof),
    .line_last        (line_last),
    .line_event       (line_event),
    .line_time        (line_time),
    .line_enable      (line_enable),
    .line_crop_sel    (line_crop_sel),
    .line_window      (line_window),
    .line_transit     (line_transit),
    .frame_error      (frame_error),
    .lane_idle        (lane_idle_hub),
    .release_entry    (release_entry),
    .entry_valid      (entry_valid),
    .entry_seq        (entry_seq),
    .entry_event      (entry_event),
    .entry_fire_time  (entry_fire_time),
    .entry_malformed  (entry_malformed),
    .entry_coincident (entry_coincident),
    .table_empty      (table_empty),
    .crop_valid       (crop_valid),
    .crop_take        (crop_take),
    .crop_start       (crop_start),
    .crop_event       (crop_event),
    .cell_dispatched  (cell_dispatched),
    .cell_dropped     (cell_dropped),
    .stream_error     (stream_error)
  );

  // Drive the spine buses
  logic             cfg_valid;
  logic [9:0]       cfg_addr;
  logic [63:0]      cfg_data;
  logic [7:0]       lane_crop_valid;
  logic [7:0][63:0] lane_crop_word;
  logic [7:0]       lane_crop_take;
  logic [7:0]       lane_crop_start;
  logic [7:0][15:0] lane_crop_event;
  logic [7:0]       lane_cfg_valid;
  logic [7:0][9:0]  lane_cfg_addr;
  logic [7:0][63:0] lane_cfg_data;

  crop_broadcast u_crop_broadcast (
    .clk             (clk),
    .column_rst_n    (column_rst_n),
    .word_data       (word_data),
    .crop_valid      (crop_valid),
    .crop_take       (crop_take),
    .crop_start      (crop_start),
    .crop_event      (crop_event),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .lane_crop_valid (lane_crop_valid),
    .lane_crop_word  (lane_crop_word),
    .lane_crop_take  (lane_crop_take),
    .lane_crop_start (lane_crop_start),
    .lane_crop_event (lane_crop_event),
    .lane_cfg_valid  (lane_cfg_valid),
    .lane_cfg_addr   (lane_cfg_addr),
    .lane_cfg_data   (lane_cfg_data)
  );

  // Place the lanes
  logic [7:0]        res_valid;
  logic [7:0]        res_ready;
  logic [7:0][127:0] res_score;
  logic [7:0][15:0]  res_event;
  logic [7:0][1:0]   lane_scan_out;

  isc_lane u_lane0 (
    .clk        (clk),
    .rst_n      (lane_rst_n[0]),
    .crop_valid (lane_crop_valid[0]),
    .crop_word  (lane_crop_word[0]),
    .crop_take  (lane_crop_take[0]),
    .crop_start (lane_crop_start[0]),
    .crop_event (lane_crop_event[0]),
    .res_valid  (res_valid[0]),
    .res_ready  (res_ready[0]),
    .res_score  (res_score[0]),
    .res_event  (res_event[0]),
    .cfg_valid  (lane_cfg_valid[0]),
    .cfg_addr   (lane_cfg_addr[0]),
    .cfg_data   (lane_cfg_data[0]),
    .lane_idle  (lane_idle[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (lane_scan_out[0])
  );

  isc_lane u_lane1 (
    .clk        (clk),
    .rst_n      (lane_rst_n[1]),
    .crop_valid (lane_crop_valid[1]),
    .crop_word  (lane_crop_word[1]),
    .crop_take  (lane_crop_take[1]),
    .crop_start (lane_crop_start[1]),
    .crop_event (lane_crop_event[1]),
    .res_valid  (res_valid[1]),
    .res_ready  (res_ready[1]),
    .res_score  (res_score[1]),
    .res_event  (res_event[1]),
    .cfg_valid  (lane_cfg_valid[1]),
    .cfg_addr   (lane_cfg_addr[1]),
    .cfg_data   (lane_cfg_data[1]),
    .lane_idle  (lane_idle[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (lane_scan_out[1])
  );

  isc_lane u_lane2 (
    .clk        (clk),
    .rst_n      (lane_rst_n[2]),
    .crop_valid (lane_crop_valid[2]),
    .crop_word  (lane_crop_word[2]),
    .crop_take  (lane_crop_take[2]),
    .crop_start (lane_crop_start[2]),
    .crop_event (lane_crop_event[2]),
    .res_valid  (res_valid[2]),
    .res_ready  (res_ready[2]),
    .res_score  (res_score[2]),
    .res_event  (res_event[2]),
    .cfg_valid  (lane_cfg_valid[2]),
    .cfg_addr   (lane_cfg_addr[2]),
    .cfg_data   (lane_cfg_data[2]),
    .lane_idle  (lane_idle[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (lane_scan_out[2])
  );

  isc_lane u_lane3 (
    .clk        (clk),
    .rst_n      (lane_rst_n[3]),
    .crop_valid (lane_crop_valid[3]),
    .crop_word  (lane_crop_word[3]),
    .crop_take  (lane_crop_take[3]),
    .crop_start (lane_crop_start[3]),
    .crop_event (lane_crop_event[3]),
    .res_valid  (res_valid[3]),
    .res_ready  (res_ready[3]),
    .res_score  (res_score[3]),
    .res_event  (res_event[3]),
    .cfg_valid  (lane_cfg_valid[3]),
    .cfg_addr   (lane_cfg_addr[3]),
    .cfg_data   (lane_cfg_data[3]),
    .lane_idle  (lane_idle[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (lane_scan_out[3])
  );

  isc_lane u_lane4 (
    .clk        (clk),
    .rst_n      (lane_rst_n[4]),
    .crop_valid (lane_crop_valid[4]),
    .crop_word  (lane_crop_word[4]),
    .crop_take  (lane_crop_take[4]),
    .crop_start (lane_crop_start[4]),
    .crop_event (lane_crop_event[4]),
    .res_valid  (res_valid[4]),
    .res_ready  (res_ready[4]),
    .res_score  (res_score[4]),
    .res_event  (res_event[4]),
    .cfg_valid  (lane_cfg_valid[4]),
    .cfg_addr   (lane_cfg_addr[4]),
    .cfg_data   (lane_cfg_data[4]),
    .lane_idle  (lane_idle[4]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[9:8]),
    .scan_out   (lane_scan_out[4])
  );

  isc_lane u_lane5 (
    .clk        (clk),
    .rst_n      (lane_rst_n[5]),
    .crop_valid (lane_crop_valid[5]),
    .crop_word  (lane_crop_word[5]),
    .crop_take  (lane_crop_take[5]),
    .crop_start (lane_crop_start[5]),
    .crop_event (lane_crop_event[5]),
    .res_valid  (res_valid[5]),
    .res_ready  (res_ready[5]),
    .res_score  (res_score[5]),
    .res_event  (res_event[5]),
    .cfg_valid  (lane_cfg_valid[5]),
    .cfg_addr   (lane_cfg_addr[5]),
    .cfg_data   (lane_cfg_data[5]),
    .lane_idle  (lane_idle[5]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:10]),
    .scan_out   (lane_scan_out[5])
  );

  isc_lane u_lane6 (
    .clk        (clk),
    .rst_n      (lane_rst_n[6]),
    .crop_valid (lane_crop_valid[6]),
    .crop_word  (lane_crop_word[6]),
    .crop_take  (lane_crop_take[6]),
    .crop_start (lane_crop_start[6]),
    .crop_event (lane_crop_event[6]),
    .res_valid  (res_valid[6]),
    .res_ready  (res_ready[6]),
    .res_score  (res_score[6]),
    .res_event  (res_event[6]),
    .cfg_valid  (lane_cfg_valid[6]),
    .cfg_addr   (lane_cfg_addr[6]),
    .cfg_data   (lane_cfg_data[6]),
    .lane_idle  (lane_idle[6]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[13:12]),
    .scan_out   (lane_scan_out[6])
  );

  isc_lane u_lane7 (
    .clk        (clk),
    .rst_n      (lane_rst_n[7]),
    .crop_valid (lane_crop_valid[7]),
    .crop_word  (lane_crop_word[7]),
    .crop_take  (lane_crop_take[7]),
    .crop_start (lane_crop_start[7]),
    .crop_event (lane_crop_event[7]),
    .res_valid  (res_valid[7]),
    .res_ready  (res_ready[7]),
    .res_score  (res_score[7]),
    .res_event  (res_event[7]),
    .cfg_valid  (lane_cfg_valid[7]),
    .cfg_addr   (lane_cfg_addr[7]),
    .cfg_data   (lane_cfg_data[7]),
    .lane_idle  (lane_idle[7]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:14]),
    .scan_out   (lane_scan_out[7])
  );
  // Collect results and decide
  logic [3:0]   decision_pending;
  logic         queue_empty;
  logic [2:0]   next_due;
  logic         sel_valid;
  logic [127:0] sel_score;
  logic [15:0]  sel_event;
  logic [31:0]  sel_time;
  logic         sel_malformed;
  logic         sel_coincident;

  result_collect u_result_collect (
    .clk              (clk),
    .hub_rst_n        (hub_rst_n),
    .column_rst_n     (column_rst_n),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_score        (res_score),
    .lane_idle        (lane_idle),
    .entry_valid      (entry_valid),
    .entry_seq        (entry_seq),
    .entry_event      (entry_event),
    .entry_fire_time  (entry_fire_time),
    .entry_malformed  (entry_malformed),
    .entry_coincident (entry_coincident),
    .decision_pending (decision_pending),
    .release_entry    (release_entry),
    .lane_idle_hub    (lane_idle_hub),
    .next_due         (next_due),
    .sel_valid        (sel_valid),
    .sel_score        (sel_score),
    .sel_event        (sel_event),
    .sel_time         (sel_time),
    .sel_malformed    (sel_malformed),
    .sel_coincident   (sel_coincident)
  );

  decision u_decision (
    .clk            (clk),
    .rst_n          (decision_rst_n),
    .sel_valid      (sel_valid),
    .sel_score      (sel_score),
    .sel_event      (sel_event),
    .sel_time       (sel_time),
    .sel_malformed  (sel_malformed),
    .sel_coincident (sel_coincident),
    .thresh         (thresh),
    .class_enable   (class_enable),
    .pending        (decision_pending),
    .queue_empty    (queue_empty),
    .gate_valid     (gate_valid),
    .gate_ready     (gate_ready),
    .gate_event     (gate_event),
    .gate_time      (gate_time),
    .gate_bin       (gate_bin),
    .gate_sort      (gate_sort),
    .gate_reason    (gate_reason)
  );

  // Serve the control port
  logic        req;
  logic        req_write;
  logic [13:0] req_index;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic [31:0] weight_lo;
  logic        ack;
  logic [1:0]  ack_resp;
  logic [31:0] ack_rdata;

  axi_lite_slave u_axi_lite_slave (
    .s_axi_aclk     (s_axi_aclk),
    .rst_n          (axi_rst_n),
    .core_pin_rst_n (pin_rst_n),
    .core_rst_n     (control_rst_n),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .req            (req),
    .req_write      (req_write),
    .req_index      (req_index),
    .req_wdata      (req_wdata),
    .req_wstrb      (req_wstrb),
    .weight_lo      (weight_lo),
    .ack            (ack),
    .ack_resp       (ack_resp),
    .ack_rdata      (ack_rdata)
  );

  control_regs u_control_regs (
    .clk             (clk),
    .rst_n           (control_rst_n),
    .req             (req),
    .req_write       (req_write),
    .req_index       (req_index),
    .req_wdata       (req_wdata),
    .req_wstrb       (req_wstrb),
    .weight_lo       (weight_lo),
    .ack             (ack),
    .ack_resp        (ack_resp),
    .ack_rdata       (ack_rdata),
    .lane_idle       (lane_idle_hub),
    .table_empty     (table_empty),
    .cell_dispatched (cell_dispatched),
    .cell_dropped    (cell_dropped),
    .stream_error    (stream_error),
    .frame_error     (frame_error),
    .enable          (enable),
    .crop_sel        (crop_sel),
    .coinc_window    (coinc_window),
    .transit_delay   (transit_delay),
    .thresh          (thresh),
    .class_enable    (class_enable),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data)
  );

  // Pass each lane chain to its scan_out
  // The stitch puts the top's own flops between a lane's scan_out and the port, so every lane pin
  // keeps the driver that it has here.
  assign scan_out = lane_scan_out;

  // Check the result latency
  // A watch starts when the lane holding the oldest pending cell raises res_valid with the queue empty
  // and gate_ready high, and ends when its event reaches the gate port. A low gate_ready cancels it.
  logic [7:0]       valid_before;
  logic [7:0]       watch_active;
  logic [7:0][2:0]  watch_cycles;
  logic [7:0][15:0] watch_event;
  logic [7:0]       watch_start;
  logic [7:0]       watch_hit;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      watch_start[i] = res_valid[i] && !valid_before[i] && entry_valid[i] && entry_seq[i] == next_due
                       && queue_empty && gate_ready;
      watch_hit[i] = gate_valid && gate_event == watch_event[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (!hub_rst_n) begin
        valid_before[i] <= 1'b0;
        watch_active[i] <= 1'b0;
        watch_cycles[i] <= 3'd0;
      end else begin
        valid_before[i] <= res_valid[i];
        if (watch_active[i] && (watch_hit[i] || !gate_ready)) begin
          watch_active[i] <= 1'b0;
        end else if (watch_start[i]) begin
          watch_active[i] <= 1'b1;
          watch_cycles[i] <= 3'd1;
          watch_event[i] <= res_event[i];
        end else if (watch_active[i]) begin
          watch_cycles[i] <= watch_cycles[i] + 3'd1;
        end
        // Check only while the reset pin is high too, because flops that start at random can leave
        // the registered reset released for the first cycles before the pin reaches it.
        assert (!(rst_n && watch_active[i] && watch_cycles[i] == 3'd6 && !watch_hit[i]))
          else $error("lane %0d result missed gate_valid within 6 cycles of res_valid", i);
      end
    end
  end

endmodule
